# Hand-off views

# Read the final layout with the timing views of some corners
#
# Each corner is a scene of the default mode. The level's script gives the
# Liberty of its macros or partitions by corner (macro_liberty).
proc read_level {database corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set suffix [lindex [dict get $::corner_views $corner] 0]
    read_liberty -corner $corner [kit_view lib sg13g2_stdcell_$suffix.lib]
    foreach liberty [macro_liberty $corner] {
      read_liberty -corner $corner $liberty
    }
  }
  set_dont_use $::dont_use_cells
  read_db $database
}

# Time the routed layout from extracted parasitics
proc time_layout {} {
  set ::clock_tree_built 1
  set_wire_values
  extract_for_timing
}

# Read constraints with some of their commands replaced
#
# Each command named in the dictionary runs the body given for it, with the
# command's words in args, for the length of the read.
proc read_constraints_replacing {sdc replacements} {
  dict for {command body} $replacements {
    rename ::$command ::views_$command
    proc ::$command {args} $body
  }
  set status [catch {read_constraints $sdc} message]
  dict for {command body} $replacements {
    rename ::$command {}
    rename ::views_$command ::$command
  }
  if {$status} {
    error $message
  }
}

# Read constraints without some of their commands
proc read_constraints_without {sdc commands} {
  read_constraints_replacing $sdc [concat {*}[lmap command $commands {list $command {}}]]
}

# Note the clock of the ports that a delay command names
proc note_port_clock {words} {
  set at [lsearch -exact $words -clock]
  if {$at < 0} {
    return
  }
  set clock [lindex $words $at+1]
  foreach port [lindex $words end] {
    dict lappend ::port_clocks [get_full_name $port] $clock
  }
}

# Write the timing view of one corner
#
# The port drivers are left out. A driving cell names the slow library and
# would be counted into every arc of the view, so the level above, which puts
# its own drivers at the boundary, would count it twice. Only one corner is
# loaded, because with several the fast view takes the slow corner's clock to
# output.
proc write_level_liberty {file design corner sdc} {
  time_layout
  read_constraints_without $sdc set_driving_cell
  write_timing_model -library_name ${design}_$corner -cell_name $design $file
}

# Worst slack from an input to the registers of one clock, INF without a path
#
# The search gives one path for each path group, and a reset's recovery checks
# stand in a group of their own, so the least slack of them all is taken.
proc input_slack {port clock delay} {
  set slack INF
  foreach path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1] {
    set path_slack [get_property $path slack]
    if {$slack eq "INF" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  return $slack
}

# Write the port timing that a timing view must reproduce
#
# Every port is timed from or to the edge of its own clock at the clock port,
# with no uncertainty, at one data slew, clock slew and load. A port's clock is
# the one that its delays in the constraints name, and the port is left out if
# they name none. An input is timed against each clock whose registers it
# reaches. An input's setup is then the period less its setup slack and
# its hold the negative of its hold slack. An output's late clock to output is
# the period less its setup slack and its early one its hold slack. With more
# than one clock, each line ends with the port's clock.
#
# The view's checks hold the level's derates and its output arcs none, because
# the level above derates the view's cell arcs but not its checks. Inputs are
# therefore timed with the derates and outputs without them.
#
# The resets' bounds are left out with the other port constraints. The view
# cannot hold -ignore_clock_latency and gives a reset a plain recovery arc
# behind the clock tree.
proc write_port_figures {file sdc clocks data_slew clock_slew load} {
  time_layout
  set ::port_clocks {}
  read_constraints_replacing $sdc {
    set_driving_cell {}
    set_load {}
    set_max_delay {}
    set_input_delay {note_port_clock $args}
    set_output_delay {note_port_clock $args}
  }
  set_input_transition $data_slew [all_inputs]
  set clock_ports {}
  set header {}
  foreach clock $clocks {
    set period($clock) [get_property [get_clocks $clock] period]
    set_clock_uncertainty 0 [get_clocks $clock]
    set_input_transition $clock_slew [get_ports $clock]
    lappend clock_ports [get_full_name [get_ports $clock]]
    lappend header clock $clock period $period($clock)
  }
  set_load $load [all_outputs]

  # delay every port on its own clock
  set inputs {}
  set outputs {}
  foreach {kind ports command} [list inputs [all_inputs] set_input_delay outputs [all_outputs] set_output_delay] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports || ![dict exists $::port_clocks $name]} {
        continue
      }
      set clock [lsort -unique [dict get $::port_clocks $name]]
      if {[llength $clock] > 1} {
        error "$name is delayed on more than one clock: $clock"
      }
      if {$clock ni $clocks} {
        error "$name is delayed on $clock, which is not among the clocks $clocks"
      }
      $command 0 -clock $clock $port
      dict set $kind $name [list $port $clock]
    }
  }
  set several [expr {[llength $clocks] > 1}]

  # Time the inputs against each clock whose registers they reach
  #
  # A reset reaches the registers of more than one clock, and a path to
  # another clock's registers would be timed across the clocks. Each capturing
  # clock therefore launches the input in turn, and only its own registers are
  # timed, as the view's arcs are.
  set lines {}
  dict for {name entry} $inputs {
    lassign $entry port own
    foreach clock $clocks {
      set_input_delay 0 -clock $clock $port
      set tail [expr {$several ? "\t$clock" : ""}]
      set late [input_slack $port $clock max]
      set early [input_slack $port $clock min]
      if {$late ne "INF"} {
        lappend lines [format "%s\tsetup\t%.4f%s" $name [expr {$period($clock) - $late}] $tail]
      }
      if {$early ne "INF"} {
        lappend lines [format "%s\thold\t%.4f%s" $name [expr {-$early}] $tail]
      }
    }
    set_input_delay 0 -clock $own $port
  }

  # time the outputs without derates
  unset_timing_derate
  dict for {name entry} $outputs {
    lassign $entry port clock
    set tail [expr {$several ? "\t$clock" : ""}]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {$late ne "INF"} {
      lappend lines [format "%s\toutput_late\t%.4f%s" $name [expr {$period($clock) - $late}] $tail]
    }
    if {$early ne "INF"} {
      lappend lines [format "%s\toutput_early\t%.4f%s" $name $early $tail]
    }
  }

  set channel [open $file w]
  puts $channel "# $header data_slew $data_slew clock_slew $clock_slew load $load"
  puts $channel [join [lsort $lines] \n]
  close $channel
}

# Write the abstract, with some layers taken off its obstructions
proc write_level_lef {file open_layers} {
  write_abstract_lef -bloat_occupied_layers $file
  if {[llength $open_layers] == 0} {
    return
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set skipping 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && [string match "LAYER *" $words]} {
      set skipping [expr {[lindex $words 1] in $open_layers}]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

# Masters that hold no logic: fill, decap, diodes, taps and end caps
proc physical_masters {} {
  set types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in $types} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort $names]
}

# Write the netlist for LVS, with every cell and the supplies, and the one for simulation and timing
proc write_level_netlists {folder design} {
  write_verilog -include_pwr_gnd $folder/${design}_lvs.v
  write_verilog -remove_cells [physical_masters] $folder/$design.v
}

# Scale every capacitance of a SPEF file
#
# Ground and coupling capacitances are the last word of their lines in the
# CAP sections, and each net's total is the last word of its D_NET line. The
# lines are edited as text, since names hold escaped brackets.
proc scale_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  set in_capacitances 0
  while {[gets $input line] >= 0} {
    if {[string match "\\*D_NET *" $line]} {
      set line [scale_last_word $line $factor]
    } elseif {[string match "\\*CAP*" $line]} {
      set in_capacitances 1
    } elseif {[string match "\\**" $line]} {
      set in_capacitances 0
    } elseif {$in_capacitances && [regexp -all {\S+} $line] >= 3} {
      set line [scale_last_word $line $factor]
    }
    puts $output $line
  }
  close $input
  close $output
}

proc scale_last_word {line factor} {
  if {![regexp {^(.*\s)(\S+)$} $line -> head value] || ![string is double -strict $value]} {
    error "no number at the end of SPEF line: $line"
  }
  return "$head[format %.6g [expr {$value * $factor}]]"
}

# Extract the layout at the three RC corners
#
# The kit's calibrated rules, which the flow uses, are nominal only. The kit's
# Magic rule sets lie 11.5% above and 11.9% below their own nominal in
# capacitance, so the max and min files are the nominal extraction with every
# capacitance scaled by 1.12 and 0.88. Resistance stays nominal.
proc write_level_spef {folder design} {
  extract_parasitics -ext_model_file $::platform_folder/rcx_patterns.rules
  write_spef $folder/${design}_typ.spef
  scale_spef $folder/${design}_typ.spef $folder/${design}_max.spef 1.12
  scale_spef $folder/${design}_typ.spef $folder/${design}_min.spef 0.88
}

# Write the worst setup and hold slack of each corner
proc write_worst_slacks {file corners} {
  set channel [open $file w]
  foreach corner $corners {
    puts $channel [format "%s\t%.4f\t%.4f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $channel
}

# Write a mode's constraints with the port budgets resolved
#
# The budgets count from the register nearest the mean clock arrival at every
# corner loaded, so write_sdc names that register as the reference pin and the
# written file needs nothing else.
proc write_level_sdc {file sdc slack_file corners} {
  time_layout
  read_constraints $sdc
  write_sdc $file
  write_worst_slacks $slack_file $corners
}

# Read a written mode back and time it
proc check_level_sdc {file slack_file corners} {
  time_layout
  read_constraints $file
  if {[llength $::unmatched_names] > 0} {
    error "$file: [llength $::unmatched_names] names match nothing"
  }
  write_worst_slacks $slack_file $corners
}
