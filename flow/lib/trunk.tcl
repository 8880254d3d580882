# Clock trunk wiring

# Read every step of a routed net's wire
proc read_wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set step [dict create op $op layer [$decoder getLayer] type [$decoder getWireType]]
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      dict set step point [$decoder getPoint]
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set step via [$decoder getTechVia]
    }
    if {$op == $odb::dbWireDecoder_RECT} {
      dict set step rect [$decoder getRect]
    }
    if {$op == $odb::dbWireDecoder_RULE} {
      dict set step rule [$decoder getRule]
    }
    if {$op == $odb::dbWireDecoder_ITERM} {
      dict set step iterm [$decoder getITerm]
    }
    if {$op == $odb::dbWireDecoder_BTERM} {
      dict set step bterm [$decoder getBTerm]
    }
    if {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      error "trunk net [$net getName] has branches that this rewrite does not handle"
    }
    lappend steps $step
  }
  return $steps
}

# Rewrite a routed trunk net with full width and double cuts on the given layers
#
# The router keeps a non-default width but takes single-cut vias, and it
# tapers to the minimum width near pins. Each path on the given layers gets
# the net's rule back, and each single via whose lower layer is one of them
# becomes a double-cut via. The choice at each via is an index into its four
# double-cut variants, first along the upper wire, then along the lower wire;
# an index past them keeps the router's single cut. Paths within the clearance
# of a block keep the router's width, since a block's pins stand two tracks
# apart and leave no room for a wide wire there, and so do paths that a marker
# has touched once widened.
proc rebuild_trunk_wire {net layers clearance} {
  global trunk_choice trunk_single trunk_narrow trunk_paths trunk_path_layers
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  set steps [read_wire_steps $net]
  set name [$net getName]

  # find the paths and vias near a block
  set margin [expr {round($clearance * [[$net getBlock] getDbUnitsPerMicron])}]
  set blocks [lmap inst [[$net getBlock] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set near {}
  set path -1
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set step [lindex $steps $index]
    if {[dict get $step op] == $odb::dbWireDecoder_PATH} {
      set path $index
    } elseif {[dict exists $step point]} {
      lassign [dict get $step point] x y
      foreach box $blocks {
        if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
            $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
          dict set near $path 1
          dict set near $index 1
        }
      }
    }
  }

  # find the far ends of the wires at each point, layer by layer, and the points of each path
  set ends {}
  set path_points {}
  set previous ""
  set key ""
  foreach step $steps {
    set op [dict get $step op]
    if {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
      set key ""
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set layer [[dict get $step layer] getName]
      set point [dict get $step point]
      if {$previous ne "" && $previous ne $point} {
        dict lappend ends $layer,$previous $point
        dict lappend ends $layer,$point $previous
      }
      set previous $point
      if {$key eq ""} {
        set key "$name $point $layer"
      }
      dict lappend path_points $key $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set previous [dict get $step point]
    }
  }

  # write the wire again
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set doubled 0
  set widened 0
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set step [lindex $steps $index]
    set op [dict get $step op]
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [dict get $step layer]
      set next [lindex $steps [expr {$index + 1}]]
      set key [expr {$next ne "" && [dict exists $next point] ? "$name [dict get $next point] [$layer getName]" : ""}]
      if {$next ne "" && [dict get $next op] == $odb::dbWireDecoder_RULE} {
        $encoder newPath $layer [dict get $step type] [dict get $next rule]
      } elseif {$rule ne "NULL" && [$layer getName] in $layers && ![dict exists $near $index] &&
                $key ne "" && ![dict exists $trunk_narrow $key]} {
        $encoder newPath $layer [dict get $step type] [$rule getLayerRule $layer]
        dict set trunk_paths $key [dict get $path_points $key]
        dict set trunk_path_layers $key [$layer getName]
        incr widened
      } else {
        $encoder newPath $layer [dict get $step type]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      $encoder addPoint {*}[dict get $step point]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [dict get $step via]
      set point [dict get $step point]
      set lower [[$via getBottomLayer] getName]
      set key "$name $point $lower"

      # a path that the router starts with a via needs its point first
      if {[dict get [lindex $steps [expr {$index - 1}]] op] == $odb::dbWireDecoder_PATH ||
          ([dict get [lindex $steps [expr {$index - 1}]] op] == $odb::dbWireDecoder_RULE &&
           [dict get [lindex $steps [expr {$index - 2}]] op] == $odb::dbWireDecoder_PATH)} {
        $encoder addPoint {*}$point
      }
      if {![regexp {_DC} [$via getName]]} {
        dict set trunk_single $key $via
      }
      if {$lower in $layers} {
        set choices [trunk_via_choices $via $point $ends]
        set choice [expr {[dict exists $trunk_choice $key] ? [dict get $trunk_choice $key] : 0}]
        if {$choice < [llength $choices]} {
          set via [$tech findVia [lindex [split [$via getName] _] 0]_[lindex $choices $choice]]
          incr doubled
        } elseif {[dict exists $trunk_single $key]} {
          set via [dict get $trunk_single $key]
        }
      }
      if {[catch {$encoder addTechVia $via} message]} {
        set context [lrange $steps [expr {max(0, $index - 4)}] $index]
        set described [lmap item $context {
          set text "op [dict get $item op] layer [[dict get $item layer] getName]"
          if {[dict exists $item point]} {append text " at [dict get $item point]"}
          if {[dict exists $item via]} {append text " via [[dict get $item via] getName]"}
          if {[dict exists $item rule]} {append text " rule [[[dict get $item rule] getLayer] getName]"}
          set text
        }]
        error "trunk net $name, via [$via getName] at $point: $message; steps before it: [join $described {; }]"
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      $encoder addRect {*}[dict get $step rect]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      $encoder addITerm [dict get $step iterm]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [dict get $step bterm]
    } elseif {$op != $odb::dbWireDecoder_RULE} {
      error "trunk net [$net getName] has a wire step ($op) that this rewrite does not handle"
    }
  }
  $encoder end
  return [list $doubled $widened]
}

# Double-cut variants of a via, along its upper wire first
proc trunk_via_choices {via point ends} {
  set choices {}
  foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "x" : "y"}]
    set axis [expr {$direction eq "x" ? 0 : 1}]
    set towards 1
    if {[dict exists $ends [$layer getName],$point]} {
      set far [lindex [dict get $ends [$layer getName],$point] 0]
      set towards [expr {[lindex $far $axis] >= [lindex $point $axis] ? 1 : -1}]
    }
    foreach sense [list $towards [expr {-$towards}]] {
      set suffix [dict get {x,1 DC1L x,-1 DC1R y,1 DC1B y,-1 DC1T} $direction,$sense]
      if {$suffix ni $choices} {
        lappend choices $suffix
      }
    }
  }
  return $choices
}

# Markers of a router check, as lists of the nets named and the box
proc read_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^violation type} $line]} {
      set nets {}
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
      set nets [lmap {match net} $nets {set net}]
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)(?: on Layer (\S+))?} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $nets $x0 $y0 $x1 $y1 $layer]
    }
  }
  return $markers
}

# Double the trunk's vias, stepping each via that a marker touches to its next variant
#
# Each round rewrites the nets and asks the router for a check only, so the
# router's own wiring around the trunk stays as it is. Metal of other nets
# inside the trunk rule's spacing counts as a marker too, since a double cut
# can reach past the wire that the router spaced. A via that a marker
# touches takes its next double-cut variant in the next round, and keeps its
# single cut once all four have failed. A marker that no via change clears
# goes back to the router, which may reroute trunk wires with single cuts
# again, so the rounds then start over, for a few cycles.
proc double_trunk_vias {trunk_nets layers clearance rounds folder} {
  global trunk_choice trunk_single trunk_narrow trunk_paths trunk_path_layers
  set trunk_choice {}
  set trunk_single {}
  set trunk_narrow {}
  set trunk_path_layers {}
  set moved {}
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set reach 0.6
  set names [lmap net $trunk_nets {$net getName}]
  for {set cycle 1} {$cycle <= 3} {incr cycle} {
    for {set round 1} {$round <= $rounds} {incr round} {
      set doubled 0
      set widened 0
      set trunk_paths {}
      foreach net $trunk_nets {
        lassign [rebuild_trunk_wire $net $layers $clearance] vias paths
        incr doubled $vias
        incr widened $paths
      }
      detailed_route -check_only -output_drc $folder/reports/trunk.drc.rpt -verbose 0
      set markers {}
      foreach marker [read_markers $folder/reports/trunk.drc.rpt] {
        if {[llength [lmap name [lindex $marker 0] {expr {$name in $names ? $name : [continue]}}]] > 0} {
          lappend markers $marker
        }
      }
      set spacing_markers [rule_spacing_markers $trunk_nets]
      lappend markers {*}$spacing_markers
      puts "route: trunk cycle $cycle round $round, $doubled vias doubled, $widened paths widened,\
        [llength $markers] markers, [llength $spacing_markers] inside the rule's spacing"
      if {[llength $markers] == 0} {
        restore_trunk_vias $trunk_nets $layers $clearance $names $folder
        return 0
      }

      # route again the signal nets inside the rule's spacing
      #
      # The router keeps the rule's spacing from the trunk's metal as it now
      # stands, double cuts included, so moving the other net keeps them.
      # A net gets two tries before the trunk gives way instead.
      set kept {}
      set others {}
      foreach marker $markers {
        lassign [lindex $marker 0] trunk other
        set net [expr {$other eq "" ? "NULL" : [[ord::get_db_block] findNet $other]}]
        if {$marker in $spacing_markers && $other ni $names && $net ne "NULL" && ![$net isSpecial] &&
            [$net getWire] ne "NULL" && (![dict exists $moved $other] || [dict get $moved $other] < 2)} {
          if {$other ni $others} {
            lappend others $other
            dict incr moved $other
            odb::dbWire_destroy [$net getWire]
          }
        } else {
          lappend kept $marker
        }
      }
      if {[llength $others] > 0} {
        puts "route: trunk round $round, [llength $others] nets inside the rule's spacing routed again: [join $others {, }]"
        detailed_route -output_drc $folder/reports/route.drc.rpt -verbose 0
      }
      set markers $kept

      # step the vias under each marker on its layer
      set stepped [llength $others]
      foreach marker $markers {
        lassign $marker nets x0 y0 x1 y1 layer
        puts "route: trunk marker on [join $nets {, }] at ($x0, $y0) to ($x1, $y1) on $layer"
        foreach key [dict keys $trunk_single] {
          lassign $key name x y lower
          if {$name ni $nets || $name ni $names} {
            continue
          }
          set upper [[[dict get $trunk_single $key] getTopLayer] getName]
          if {$layer ne "" && $layer ne $lower && $layer ne $upper} {
            continue
          }
          set x [expr {$x / double($micron)}]
          set y [expr {$y / double($micron)}]
          if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
            dict incr trunk_choice $key
            incr stepped
          }
        }

        # narrow the widened paths under it on its layer
        foreach key [dict keys $trunk_paths] {
          if {[lindex $key 0] ni $nets} {
            continue
          }
          if {$layer ne "" && [dict exists $trunk_path_layers $key] && [dict get $trunk_path_layers $key] ne $layer} {
            continue
          }
          set points [dict get $trunk_paths $key]
          foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from xa ya
            lassign $to xb yb
            set left [expr {min($xa, $xb) / double($micron) - $reach}]
            set right [expr {max($xa, $xb) / double($micron) + $reach}]
            set bottom [expr {min($ya, $yb) / double($micron) - $reach}]
            set top [expr {max($ya, $yb) / double($micron) + $reach}]
            if {$left <= $x1 && $right >= $x0 && $bottom <= $y1 && $top >= $y0} {
              dict set trunk_narrow $key 1
              incr stepped
              break
            }
          }
        }
      }
      if {$stepped == 0} {
        break
      }
    }

    # let the router clear what no via change clears
    #
    # The router's own check counts metal inside a rule's spacing but leaves
    # it. Where no via change and no move of a signal net has cleared such a
    # place, the trunk net itself is routed again, keeping the choices made
    # so far; the vias that these leave single are tried again at the end.
    set rerouted 0
    foreach marker $markers {
      if {$marker ni $spacing_markers || $cycle == 3} {
        continue
      }
      set net [[ord::get_db_block] findNet [lindex $marker 0 0]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "route: trunk cycle $cycle, $rerouted nets inside the rule's spacing routed again"
    if {$cycle < 3} {
      detailed_route -output_drc $folder/reports/route.drc.rpt -verbose 0
    }
  }
  puts "route: trunk markers left to the router after 3 cycles"
  return 1
}

# Try the double cuts again at each via that the rounds left single
#
# A via was left single while its place had a marker, which a later move of
# either net may have cleared. Each such via tries its variants in turn and
# keeps the first that leaves no marker.
proc restore_trunk_vias {trunk_nets layers clearance names folder} {
  global trunk_choice trunk_single trunk_paths
  set restored 0
  foreach key [dict keys $trunk_choice] {
    if {![dict exists $trunk_single $key]} {
      continue
    }
    set given [dict get $trunk_choice $key]
    if {$given < 4} {
      continue
    }
    set kept 0
    for {set choice 0} {$choice < 4 && !$kept} {incr choice} {
      dict set trunk_choice $key $choice
      set trunk_paths {}
      foreach net $trunk_nets {
        rebuild_trunk_wire $net $layers $clearance
      }
      detailed_route -check_only -output_drc $folder/reports/trunk.drc.rpt -verbose 0
      set count [llength [rule_spacing_markers $trunk_nets]]
      foreach marker [read_markers $folder/reports/trunk.drc.rpt] {
        if {[llength [lmap name [lindex $marker 0] {expr {$name in $names ? $name : [continue]}}]] > 0} {
          incr count
        }
      }
      set kept [expr {$count == 0}]
    }
    if {$kept} {
      incr restored
    } else {
      dict set trunk_choice $key $given
    }
  }
  set trunk_paths {}
  foreach net $trunk_nets {
    rebuild_trunk_wire $net $layers $clearance
  }
  puts "route: trunk vias doubled again at the end: $restored"
}

# Rectangles of a net's wire by layer, vias expanded into their layer boxes
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

# Metal of other nets inside the spacing of each net's non-default rule
#
# The router's check counts these places but does not place them, and the
# via rewrite above can widen a trunk past what the router left free. Each
# place comes back as a marker: the two nets and the box between the shapes,
# in microns. Special wires and block pins count as metal of their nets, and
# the level's own pins as metal that cannot move. A
# block's obstructions are left out: the abstract bloats them up to the sides
# of every pin, and the metal inside is checked at the block's own level.
proc rule_spacing_markers {rule_nets} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cell [expr {10 * $micron}]

  # bucket the rule nets' shapes on the layers where their rule widens the spacing
  set buckets {}
  set spacing {}
  foreach net $rule_nets {
    set name [$net getName]
    foreach layer_rule [[$net getNonDefaultRule] getLayerRules] {
      if {[$layer_rule getSpacing] > 0} {
        dict set spacing $name,[[$layer_rule getLayer] getName] [$layer_rule getSpacing]
      }
    }
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      if {![dict exists $spacing $name,$layer]} {
        continue
      }
      for {set i [expr {$x0 / $cell}]} {$i <= $x1 / $cell} {incr i} {
        for {set j [expr {$y0 / $cell}]} {$j <= $y1 / $cell} {incr j} {
          dict lappend buckets $layer,$i,$j [list $name $x0 $y0 $x1 $y1 [dict get $spacing $name,$layer]]
        }
      }
    }
  }
  set reach [expr {[tcl::mathfunc::max 0 {*}[dict values $spacing]] + 1}]

  # gather every other shape near them
  set others {}
  foreach net [$block getNets] {
    set name [$net getName]
    foreach rect [wire_rects $net] {
      lappend others [list $name {*}$rect]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend others [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend others [list "$name pin" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set shapes {}
    foreach mterm [$master getMTerms] {
      set owner [$inst getITerm $mterm]
      set owner [expr {[$owner getNet] eq "NULL" ? "[$inst getName]/[$mterm getName]" : [[$owner getNet] getName]}]
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          lappend shapes [list $owner $box]
        }
      }
    }
    foreach item $shapes {
      lassign $item owner box
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend others [list $owner [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }

  # measure each pair
  set markers {}
  set seen {}
  foreach other $others {
    lassign $other owner layer x0 y0 x1 y1
    set candidates {}
    for {set i [expr {($x0 - $reach) / $cell}]} {$i <= ($x1 + $reach) / $cell} {incr i} {
      for {set j [expr {($y0 - $reach) / $cell}]} {$j <= ($y1 + $reach) / $cell} {incr j} {
        if {[dict exists $buckets $layer,$i,$j]} {
          lappend candidates {*}[dict get $buckets $layer,$i,$j]
        }
      }
    }
    foreach candidate $candidates {
      lassign $candidate name a0 b0 a1 b1 limit
      if {$name eq $owner} {
        continue
      }
      set dx [expr {max(0, max($x0 - $a1, $a0 - $x1))}]
      set dy [expr {max(0, max($y0 - $b1, $b0 - $y1))}]
      if {$dx == 0 && $dy == 0} {
        continue
      }
      if {$dx * $dx + $dy * $dy >= $limit * $limit} {
        continue
      }
      set left [expr {min(max($x0, $a0), min($x1, $a1)) / double($micron)}]
      set right [expr {max(max($x0, $a0), min($x1, $a1)) / double($micron)}]
      set bottom [expr {min(max($y0, $b0), min($y1, $b1)) / double($micron)}]
      set top [expr {max(max($y0, $b0), min($y1, $b1)) / double($micron)}]
      set marker [list [list $name $owner] $left $bottom $right $top $layer]
      if {![dict exists $seen $marker]} {
        dict set seen $marker 1
        lappend markers $marker
      }
    }
  }
  return $markers
}
