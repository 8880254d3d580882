# Functional ECO on a routed database

# Find an instance by its netlist name, with or without escaped brackets
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that a patch leaf names: an input port, or an output pin of a cell
proc eco_leaf_net {leaf} {
  set block [ord::get_db_block]
  lassign $leaf kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no port $name"
    }
    return [$bterm getNet]
  }
  set inst [eco_find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin drives no net"
  }
  return $net
}

proc eco_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]
}

proc eco_is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Every net that carries the same signal as a net, through buffers and inverter pairs
proc eco_equal_nets {net {with_levels 0}} {
  set result {}
  set queue [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current polarity level
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    if {$polarity == 0} {
      lappend result [expr {$with_levels ? [list $current $level] : $current}]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![eco_is_repeater $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$polarity ^ [eco_is_inverter $inst]}] [expr {$level + 1}]]
        }
      }
    }
  }
  return $result
}

# Loads of a net, antenna diodes aside
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Distance from a point to the nearest pin of a net
proc eco_net_distance {net x y} {
  set best inf
  foreach iterm [$net getITerms] {
    lassign [eco_center [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
  return $best
}

# The nearest net of a signal that can take another load
#
# The caller connects the load at once, so a net's loads count it next time.
#
# A clock takes a leaf of its tree, a net that already clocks registers, so
# that the new register sees the insertion delay of its neighbours. Other
# signals weigh each repeater between the source and the net as a stretch of
# wire, so that a load joins a long repair chain only near its start.
proc eco_pick_net {leaf x y clock} {
  global eco_fanout_limit eco_level_cost
  set entries [eco_equal_nets [eco_leaf_net $leaf] 1]
  if {$clock} {
    set entries [lmap entry $entries {expr {[eco_drives_clock_pins [lindex $entry 0]] ? $entry : [continue]}}]
  }
  set nets [lmap entry $entries {lindex $entry 0}]
  set best ""
  set best_cost inf
  foreach entry $entries {
    lassign $entry net level
    if {[llength [eco_loads $net]] >= $eco_fanout_limit} {
      continue
    }
    set cost [expr {[eco_net_distance $net $x $y] + ($clock ? 0 : $level * $eco_level_cost)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "" && $clock} {
    set best [eco_new_clock_leaf $leaf $x $y]
  } elseif {$best eq ""} {
    set full [lmap net $nets {expr {[string match eco_* [$net getName]] ? [continue] : [list $net [eco_net_distance $net $x $y]]}}]
    set best [eco_split_net [lindex [lsort -real -index 1 $full] 0 0] $x $y]
  }
  if {$best eq ""} {
    error "eco: no net of [join $leaf /] can take another load"
  }
  return $best
}

# A new leaf of a clock tree whose leaves are full
#
# The leaf buffer hangs from the deepest net of the tree that can take a load
# and copies the full leaves' driver where that is a buffer, so that its
# registers see about the insertion delay of their neighbours. An inverting
# driver is never copied, since the parent carries the clock's own polarity.
proc eco_new_clock_leaf {leaf x y} {
  global eco_fanout_limit eco_new_leaves touched
  set block [ord::get_db_block]
  set best ""
  set best_key {}
  set master ""
  foreach entry [eco_equal_nets [eco_leaf_net $leaf] 1] {
    lassign $entry net level
    if {[eco_drives_clock_pins $net] && $master eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set master [[$iterm getInst] getMaster]
        }
      }
    }
    if {[llength [eco_loads $net]] >= $eco_fanout_limit} {
      continue
    }
    set key [list [expr {-$level}] [eco_net_distance $net $x $y]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq "" || $master eq "" || ![string match sg13g2_buf_* [$master getName]]} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
  }
  if {$best eq ""} {
    return ""
  }
  set name "eco_clock_leaf[llength $eco_new_leaves]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  [$buffer findITerm A] connect $best
  [$buffer getFirstOutput] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $best
  lappend eco_new_leaves $name [$best getName]
  return $net
}

# Place new cells where their connections pull them
#
# Each new cell starts at the mean of the cells it connects to; the layout's
# cells stay where they are, and the mean is taken again until it settles.
proc eco_initial_places {cells anchors links} {
  set places [dict create]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {name points} $anchors {
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  set start [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]]
  foreach name $cells {
    dict set places $name $start
  }
  for {set round 0} {$round < 60} {incr round} {
    set next [dict create]
    foreach name $cells {
      set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
      if {[dict exists $links $name]} {
        foreach other [dict get $links $name] {
          lappend points [dict get $places $other]
        }
      }
      if {![llength $points]} {
        dict set next $name [dict get $places $name]
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set places $next
  }
  return $places
}

# Remove the gates that a patch has left without loads
#
# Starting from the nets whose loads the patch took away, a gate whose
# outputs no longer drive anything goes, with its antenna diodes, and its
# input nets are looked at in turn. Registers, clock gates, ties that the
# patch keeps, partitions and ports stay.
proc eco_sweep {nets} {
  set block [ord::get_db_block]
  set removed {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[catch {$net getName}] || [llength [eco_loads $net]] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^sg13g2_(s?df|dl[hl]|slgcp|lgcp|tie)} [[$driver getMaster] getName]]
        || [[$driver getMaster] getType] ne "CORE" || [$driver isDoNotTouch]} {
      continue
    }
    set outputs_used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [llength [eco_loads [$iterm getNet]]]} {
        set outputs_used 1
      }
    }
    if {$outputs_used} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $driver && [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $removed
}

# Scan chains: the top's own segment of each chain, as links of flop to flop
#
# A chain is walked back from its output port through the port buffer and the
# flops' scan inputs, through any buffers, until it reaches a partition.
proc eco_chain_links {scan_out_port chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set links {}
  set next ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "eco: chain $chain has an undriven link"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      if {$next ne ""} {
        lappend links [list $inst $next]
      }
      set next $inst
      set net [[$inst findITerm SCD] getNet]
      continue
    }
    if {[eco_is_repeater $inst] && ![eco_is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    break
  }
  return $links
}

# The link of a chain where a flop adds the least wire, and that wire
proc eco_best_link {flop links} {
  lassign [eco_center $flop] x y
  set best ""
  set best_cost inf
  foreach link $links {
    lassign $link before after
    lassign [eco_center $before] bx by
    lassign [eco_center $after] ax ay
    set cost [expr {abs($bx - $x) + abs($by - $y) + abs($ax - $x) + abs($ay - $y) - abs($ax - $bx) - abs($ay - $by)}]
    if {$cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

# Put a flop into a chain between two flops, where it adds the least wire
proc eco_insert_in_chain {flop links} {
  lassign [eco_best_link $flop $links] best best_cost
  lassign $best before after
  set scan_in [$after findITerm SCD]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SCD] connect $net
  $scan_in connect [[$flop findITerm Q] getNet]
  return [list $best $best_cost]
}

# Make room on a full net: a new buffer takes over its two loads nearest to a point
#
# Only nets of the layout are split, never the output of an earlier split, so
# that a tree gets at most one buffer more on any path.
proc eco_split_net {net x y} {
  global eco_new_leaves touched
  lappend touched $net
  set block [ord::get_db_block]
  set loads [lsort -real -index 1 [lmap iterm [eco_loads $net] {
    lassign [eco_center [$iterm getInst]] px py
    list $iterm [expr {abs($px - $x) + abs($py - $y)}]
  }]]
  set name "eco_split[llength $eco_new_leaves]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $output
  foreach entry [lrange $loads 0 1] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend eco_new_leaves $name [$net getName]
  return $output
}
