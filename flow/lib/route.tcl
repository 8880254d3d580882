# Routing

# Leave a share of each layer free in global routing
proc set_route_adjustments {adjustments} {
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Put an antenna diode beside each input port
#
# A block's abstract carries no antenna values, so the parent's router cannot
# see the gates behind a port, and a long wire up there could break the rule in
# the GDS while every check passes. A diode on each input net inside the block
# protects those gates, wherever the parent's wire comes from.
#
# The clock pin's diode goes beside the root buffer instead, so that the
# clock's wire runs straight from the pin to that buffer.
proc place_port_diodes {diode_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # name the diode without brackets, which a SPEF reader takes for a bus
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads [$net getITerms]
    if {[$net getSigType] eq "CLOCK" && [llength $loads] == 1} {
      lassign [[[lindex $loads 0] getInst] getLocation] x y
    }
    set diode [odb::dbInst_create $block $master "port_diode_[string map {[ _ ] {}} [$bterm getName]]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "route: $count diodes placed beside the input ports"
  return $count
}

# Insert decap where the drop is largest, ahead of detailed routing
#
# Decap placed after routing can break Metal1 spacing to wires, so fill after
# the route uses plain fill cells alone.
proc insert_decap_cells {cells target} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
      set power_net [$net getName]
      break
    }
  }
  analyze_power_grid -net $power_net
  insert_decap -target_cap $target -cells $cells -net $power_net
  global_connect
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts "route: $count decap cells inserted"
}

# Count the antenna violations and report them
proc report_antennas {folder name} {
  set count [check_antennas -report_file $folder/reports/$name.antenna.rpt]
  puts "route: $count antenna violations after $name"
  return $count
}
