# Metal-only ECO on a final layout

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Make the connections of a spare map: pins taken off their nets, then pins put on nets
#
# Spares, ties and their nets are kept from optimization, which bars any
# change of their pins, so each is released for its own edit and kept again
# after it.
proc eco_make_connections {disconnections connections} {
  set block [ord::get_db_block]
  foreach entry [concat $disconnections $connections] {
    lassign $entry name pin net_name
    set inst [eco_find_inst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set objects [list $inst [$iterm getNet]]
    if {$net_name ne ""} {
      set net [eco_find_net $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      lappend objects $net
    }
    set kept {}
    foreach object $objects {
      if {$object ne "NULL"} {
        lappend kept $object [$object isDoNotTouch]
        $object setDoNotTouch 0
      }
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$net_name ne ""} {
      $iterm connect $net
    }
    foreach {object flag} $kept {
      $object setDoNotTouch $flag
    }
  }
}

# Take the wiring off the patch's nets but for those that keep it
proc eco_clear_wiring {nets kept} {
  set cleared 0
  foreach name $nets {
    set net [eco_find_net $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    if {$name ni $kept && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Hold every net outside the patch: its wiring becomes special wiring, which the router leaves
#
# The shapes keep their drawn size, so the router sees each held wire exactly
# as the DEF gives it, and nets without wiring are held too so that the router
# leaves their pins alone.
proc eco_hold_other_nets {patch_nets} {
  set block [ord::get_db_block]
  set patch [dict create]
  foreach name $patch_nets {
    dict set patch [[eco_find_net $name] getName] 1
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  return $held
}

# Read a DEF with every mode at the given corners, as the top's stage library reads a database
proc eco_read_def_scenes {def views modes {corners {slow fast}}} {
  foreach corner $corners {
    set suffix [lindex [dict get $::corner_views $corner] 0]
    set libraries [list [kit_view lib sg13g2_stdcell_$suffix.lib] $views/${::partition}_$corner.lib]
    foreach liberty $libraries {
      read_liberty $liberty
    }
    set corner_libraries($corner) $libraries
  }
  set_dont_use $::dont_use_cells
  read_physical [list $views/$::partition.lef]
  read_def $def
  foreach {mode sdc} $modes {
    read_constraints $sdc $mode
  }
  foreach {mode sdc} $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
    }
  }
}

# Layers that a net's wiring uses, vias by their cut layer
proc eco_net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Hold a net that keeps its wiring, and give its new loads a branch net of their own
#
# The branch net reaches the kept wiring at an anchor pin on a straight
# stretch of it on a patch layer, nearest the new loads. The held copy of the
# wiring leaves a gap around the anchor, so that the branch meets no other
# net there; the gap is filled again when the branch joins the kept wiring.
proc eco_branch_net {name new_pins layers gap} {
  set block [ord::get_db_block]
  set net [eco_find_net $name]
  set loads {}
  set points {}
  foreach pin $new_pins {
    lassign $pin inst_name pin_name
    set iterm [[eco_find_inst $inst_name] findITerm $pin_name]
    lappend loads $iterm
    lappend points [eco_center [$iterm getInst]]
  }
  lassign [eco_mean_point $points] x y

  # collect the wiring, and the stretch of a patch layer nearest the loads
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set boxes {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend boxes [list via $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend boxes [list wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  set half [expr {$gap / 2}]
  foreach entry $boxes {
    lassign $entry kind layer x1 y1 x2 y2
    if {$kind ne "wire" || [$layer getName] ni $layers} {
      continue
    }
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    set low [expr {$horizontal ? $x1 : $y1}]
    set high [expr {$horizontal ? $x2 : $y2}]
    if {$high - $low < 2 * $gap} {
      continue
    }
    for {set along [expr {$low + $gap}]} {$along <= $high - $gap} {incr along 240} {
      set point [expr {$horizontal ? [list $along [expr {($y1 + $y2) / 2}]] : [list [expr {($x1 + $x2) / 2}] $along]}]
      if {[eco_shapes_near $boxes $entry $point $gap]} {
        continue
      }
      set cost [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $entry $point $horizontal]
      }
    }
  }
  if {$best eq ""} {
    error "eco: net $name has no stretch on [join $layers {, }] for a branch"
  }
  lassign $best cost anchor point horizontal
  lassign $point px py

  # held copy with the gap, then the net held with its other pins
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $boxes {
    lassign $entry kind layer x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $layer $x1 $y1 NONE
    } elseif {$entry ne $anchor} {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    } elseif {$horizontal} {
      odb::dbSBox_create $swire $layer $x1 $y1 [expr {$px - $half}] $y2 NONE
      odb::dbSBox_create $swire $layer [expr {$px + $half}] $y1 $x2 $y2 NONE
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$py - $half}] NONE
      odb::dbSBox_create $swire $layer $x1 [expr {$py + $half}] $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial

  # the branch: the new loads and the anchor pin, the width of the kept wire
  set branch [odb::dbNet_create $block "${name}__branch"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  set layer [lindex $anchor 1]
  set width [expr {$horizontal ? [lindex $anchor 5] - [lindex $anchor 3] : [lindex $anchor 4] - [lindex $anchor 2]}]
  set bterm [odb::dbBTerm_create $branch "${name}__anchor"]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$px - $width / 2}] [expr {$py - $width / 2}] \
    [expr {$px + $width / 2}] [expr {$py + $width / 2}]
  $bpin setPlacementStatus PLACED
  return [list $branch [$layer getName] $px $py]
}

proc eco_mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Whether a via, or a wire on the same layer, lies within a reach of a point on a wire
proc eco_shapes_near {boxes own point reach} {
  lassign $point px py
  foreach entry $boxes {
    if {$entry eq $own} {
      continue
    }
    lassign $entry kind layer x1 y1 x2 y2
    if {$kind eq "via"} {
      set x2 $x1
      set y2 $y1
    } elseif {$layer ne [lindex $own 1]} {
      continue
    }
    if {$px + $reach > $x1 && $px - $reach < $x2 && $py + $reach > $y1 && $py - $reach < $y2} {
      return 1
    }
  }
  return 0
}

# Write the cells and nets that are kept from optimization, which a DEF does not carry
proc eco_write_untouched {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $channel "cell [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $channel "net [$net getName]"
    }
  }
  close $channel
}

# Keep the cells and nets of such a list from optimization again
proc eco_keep_untouched {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    set name [string range $line [expr {[string first " " $line] + 1}] end]
    set object [expr {[string match "cell *" $line] ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "eco: $line is not in the layout"
    }
    $object setDoNotTouch 1
    incr count
  }
  close $channel
  puts "eco: $count cells and nets kept from optimization again"
}

# Worst slack of a scene, or of paths between given objects there
proc eco_worst_slack {scene delay args} {
  set worst ""
  foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slack of the patch's paths in every scene, the worst of the design, and each patch net's load
proc eco_report_patch_timing {file nets modes corners} {
  set point [get_pins {u_register_block.read_hold\[4\]$_DFF_PP0_/D}]
  set hold [get_cells {u_register_block.copy_adapt_hold\[*\]$_DFF_PP0_}]
  set decode [concat [get_cells {u_register_block.core_addr\[*\]$_DFF_P_}] [get_cells {u_register_block.core_write$_DFF_P_}]]
  set channel [open $file w]
  puts $channel "slack in ns: the design's worst, and of the paths to read_hold\[4\]/D from the hold bits and from the decode"
  puts $channel [format "%-12s %12s %12s %12s %12s %12s %12s" scene worst_setup worst_hold \
    hold_setup hold_hold decode_setup decode_hold]
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      set values [list [eco_worst_slack $scene max] [eco_worst_slack $scene min] \
        [eco_worst_slack $scene max -from $hold -to $point] [eco_worst_slack $scene min -from $hold -to $point] \
        [eco_worst_slack $scene max -from $decode -to $point] [eco_worst_slack $scene min -from $decode -to $point]]
      puts $channel [format "%-12s %12.3f %12.3f %12.3f %12.3f %12.3f %12.3f" $scene {*}$values]
    }
  }
  puts $channel ""
  puts $channel [format "%-28s %-48s %-18s %10s %10s %9s" net driver cell length_um cap_pf slew_ns]
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    with_output_to_variable text {report_net -digits 4 $name}
    regexp {Total capacitance: ([0-9.]+)} $text -> load
    set slew 0.0
    foreach pin [get_pins -of_objects $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set length [to_microns [[[eco_find_net $name] getWire] getLength]]
    set cell [get_cells -of_objects $driver]
    puts $channel [format "%-28s %-48s %-18s %10.1f %10.4f %9.3f" $name [get_full_name $cell] \
      [get_property $cell ref_name] $length $load $slew]
  }
  close $channel
  puts [exec cat $file]

  # the worst path of each kind in full, with slews and loads
  set paths [file rootname $file].paths.rpt
  file delete $paths
  foreach mode $modes {
    foreach corner $corners {
      foreach delay {max min} {
        foreach {kind from} [list hold_bits $hold decode $decode] {
          report_checks -scenes ${mode}_$corner -path_delay $delay -from $from -to $point \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $paths
        }
      }
    }
  }
}
