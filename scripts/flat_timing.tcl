# Flat timing across the levels

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/lib/design.tcl
source $script_dir/flat_read.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set report_file $::env(FLAT_REPORT)

proc fail {message} {
  puts "flat timing: ERROR: $message"
  exit 1
}

if {![file isfile $::env(FLAT_SDC)]} {
  fail "$::env(FLAT_SDC) is missing"
}
set instances [read_flat $corner $top $partition $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)]

# Read the mode's constraints of the top with a built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Slack over every path of every level
set report [open $report_file.partial w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "partitions [llength $instances]"
puts $report "setup_slack_ns [format %.4f [worst_slack -max]]"
puts $report "hold_slack_ns [format %.4f [worst_slack -min]]"
# Count drivers without parasitics that have loads
#
# An output that drives nothing, such as an unused memory port, has no wire
# and so no parasitics. Any other driver without them shows that the netlist
# and the extraction disagree.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set loaded {}
set dangling 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated*" $line]} {
    break
  }
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
puts $report "unannotated_drivers [llength $loaded]"
puts "flat timing: [llength $loaded] loaded drivers without parasitics, $dangling that drive nothing"
foreach name [lrange $loaded 0 19] {
  puts "flat timing: no parasitics on the net of $name"
}

# Latency and spread of the active edge at every register clock pin
#
# Each pin's latency is taken midway between its early and late arrival, as
# the sign-off command takes it, so the derates widen neither figure.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set earliest ""
  set latest ""
  set count 0
  set by_level [dict create $top 0]
  foreach instance $instances {
    dict set by_level $instance 0
  }
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no arrival at [get_full_name $pin]"
      }
      set arrival [expr {($early + $late) / 2.0}]
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
      incr count
      set level $top
      foreach instance $instances {
        if {[string first $instance/ [get_full_name $pin]] == 0} {
          set level $instance
        }
      }
      dict incr by_level $level
    }
  }
  if {$count == 0} {
    fail "$name clocks no register"
  }
  puts $report "registers $name $count"
  dict for {level number} $by_level {
    puts $report "level_registers $name $level $number"
  }
  puts $report "latency_ns $name [format %.4f [lindex $latest 0]] [lindex $latest 1]"
  puts $report "earliest_ns $name [format %.4f [lindex $earliest 0]] [lindex $earliest 1]"
  puts $report "skew_ns $name [format %.4f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]"
}

# Slack of each lockup latch's crossing in shift mode
#
# The latch is open while core_clk is low and hands its chain's data to the
# reg_clk flops, so both checks run through its output.
if {$mode eq "shift"} {
  set outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $outputs] == 0} {
    fail "no lockup latch in shift mode"
  }
  foreach output $outputs {
    set name [get_full_name [get_cells -of_objects $output]]
    foreach {kind delay} {setup max hold min} {
      set path [find_timing_paths -through [get_pins $name/Q] -path_delay $delay]
      if {[llength $path] == 0} {
        fail "no $kind path through $name"
      }
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      set from [get_name [get_property $path startpoint_clock]]
      set to [get_name [get_property $path endpoint_clock]]
      puts $report "lockup_${kind}_ns $name [format %.4f $slack] $from $to $endpoint"
      report_checks -through [get_pins $name/Q] -path_delay $delay -format full_clock_expanded
    }
  }
}

close $report
file rename -force $report_file.partial $report_file

# Worst paths, for the reader
report_checks -path_delay max
report_checks -path_delay min
puts "flat timing: report in $report_file"
