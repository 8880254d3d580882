# Top ECO on the routed 1.0 layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/../lib/finish.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/../lib/eco.tcl
source $flow_dir/../lib/spares.tcl
source $flow_dir/setup.tcl
source $flow_dir/stage.tcl

set ::clock_tree_built 1
set modes $::env(FLOW_MODES)
set views $::env(FLOW_VIEWS)
set build $::env(FLOW_BUILD)
set folder $::env(FLOW_ECO)
file mkdir $folder/reports
read_top_scenes $build/routed.odb $views $modes
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

# Release 1.1: the adaptation hold and the revision register
#
# The read data hold register takes ADAPT_HOLD and REVISION at bits 15:0, and
# the step shift-in takes a held user's step as 0. The hold registers, their
# clock gate and the revision ties are new.
set eco_points [concat \
  [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format {u_register_block.read_hold[%d]$*/D} $bit}] \
  [list {u_step_control.step[15]*/D}]]

# Take the patch from the routed netlist and the new synthesis
#
# The routed netlist, not the 1.0 synthesis, is what the layout computes: its
# repair moved some gate inputs onto equal signals, so a synthesized gate
# kept by name can compute another function in terms of the registers.
exec python3 scripts/eco_patch.py --old $build/routed.v --new $folder/1_synth.v --placed $build/routed.def \
  --liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib] $views/${partition}_slow.lib \
  --points {*}$eco_points --report $folder/reports/patch.rpt --output $folder/patch.tcl >@ stdout
source $folder/patch.tcl

global_route -start_incremental

# Create the new cells
#
# A name takes its brackets escaped, as the names that the netlist reader
# gave the layout's own cells, so that the written netlist and parasitics
# name each cell alike.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
set new_cells {}
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend new_cells $name
}

# Pull each new cell towards what it connects to
#
# Clock, reset and scan enable pins reach trees that span the die, so they
# pull nothing; the cell takes a nearby leaf of the tree later.
set anchors [dict create]
set links [dict create]
set net_cells [dict create]
set endpoint_places [dict create]
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  if {[lindex $reference 0] eq "net"} {
    dict lappend endpoint_places [lindex $reference 1] [eco_center [eco_find_inst $name]]
  }
}
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "net"} {
      dict lappend net_cells [lindex $reference 1] $name
      continue
    }
    if {$pin in {CLK RESET_B SCE}} {
      continue
    }
    if {[lindex $reference 0] eq "port"} {
      set box [[$block findBTerm [lindex $reference 1]] getBBox]
      dict lappend anchors $name [list [$box xMin] [$box yMin]]
    } else {
      dict lappend anchors $name [eco_center [eco_find_inst [lindex $reference 1]]]
    }
  }
}
dict for {net names} $net_cells {
  foreach name $names {
    foreach other $names {
      if {$other ne $name} {
        dict lappend links $name $other
      }
    }
    if {[dict exists $endpoint_places $net]} {
      foreach point [dict get $endpoint_places $net] {
        dict lappend anchors $name $point
      }
    }
  }
}
set places [eco_initial_places $new_cells $anchors $links]

# Place the new cells in free sites, the layout's cells locked
proc legalize_new_cells {names} {
  set block [ord::get_db_block]
  set names [lsort [lmap name $names {string map {[ \\[ ] \\]} $name}]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {400 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
foreach name $new_cells {
  set inst [eco_find_inst $name]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
legalize_new_cells [lsort $new_cells]

# put each revision bit's open tie beside its connected one
foreach entry $eco_cells {
  lassign $entry name master pins
  if {[string match sg13g2_tie* $master] && ![llength $pins]} {
    set partner [string map {u_high u_low u_low u_high} $name]
    lassign [[eco_find_inst $partner] getLocation] x y
    [eco_find_inst $name] setLocation $x $y
  }
}
legalize_new_cells [lsort $new_cells]

# Connect the new cells
set eco_fanout_limit 8
set eco_level_cost 150000
set eco_new_leaves {}
set touched {}
proc connect_reference {iterm reference clock} {
  global block touched
  lassign [eco_center [$iterm getInst]] x y
  if {[lindex $reference 0] eq "net"} {
    set name [lindex $reference 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set net [eco_pick_net $reference $x $y $clock]
    lappend touched $net
  }
  $iterm connect $net
  return $net
}
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master pins
  set inst [eco_find_inst $name]
  foreach {pin reference} $pins {
    connect_reference [$inst findITerm $pin] $reference [expr {$pin eq "CLK"}]
  }
}

# move the changed points to their new cones
set cut {}
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  set iterm [[eco_find_inst $name] findITerm $pin]
  lappend cut [$iterm getNet]
  $iterm disconnect
  connect_reference $iterm $reference 0
}
foreach {name parent} $eco_new_leaves {
  lappend new_cells $name
  puts "eco: buffer $name added on [string map {\\ {}} $parent]"
}
set removed [eco_sweep $cut]
foreach net $cut {
  if {![catch {$net getName}]} {
    lappend touched $net
  }
}
set channel [open $folder/reports/removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "eco: [llength $new_cells] cells added, [llength $removed] cells without loads removed"

# Scan: the new flops join chains 0 to 6 where they add the least wire
#
# Chains 0 to 6 are equally long, and none takes more than one flop over its
# share of the new flops rounded up, so that they stay within a few flops of
# each other while no flop is sent across the die to a chain that passes far
# from it. Chain 7 ends with the register clock's flops behind its latch, and
# as the longest chain it sets the shift length on its own.
set chains {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lappend chains $chain [eco_chain_links $scan_out $chain]
}
set scan_flops [lmap entry $eco_registers {
  expr {[is_scan_flop [eco_find_inst [lindex $entry 0]]] ? [lindex $entry 0] : [continue]}
}]
set share [expr {int(ceil([llength $scan_flops] / double([dict size $chains]))) + 1}]
set joined [dict create]
set channel [open $folder/reports/scan.txt w]
foreach name $scan_flops {
  set inst [eco_find_inst $name]
  connect_reference [$inst findITerm SCE] [list port $scan_enable] 0
  set best ""
  dict for {index links} $chains {
    if {[dict exists $joined $index] && [dict get $joined $index] >= $share} {
      continue
    }
    set cost [lindex [eco_best_link $inst $links] 1]
    if {$best eq "" || $cost < $best_cost} {
      set chain $index
      set best_cost $cost
      set best $index
    }
  }
  set links [dict get $chains $chain]
  lassign [eco_insert_in_chain $inst $links] link cost
  set position [lsearch -exact $links $link]
  lassign $link before after
  set links [lreplace $links $position $position [list $before $inst] [list $inst $after]]
  dict set chains $chain $links
  dict incr joined $chain
  lappend touched [[$inst findITerm SCD] getNet] [[$inst findITerm Q] getNet]
  puts $channel "$name chain $chain between [$before getName] and [$after getName], [format %.1f [expr {$cost / 1000.0}]] um more wire"
}
close $channel
puts "eco: scan flops added to chains: $joined"

# Split a new clock net that drives more registers than a tree leaf may
set eco_clock_buffer sg13g2_buf_4
foreach entry $eco_registers {
  lassign $entry name master pins
  if {![string match sg13g2_slgcp* $master]} {
    continue
  }
  set net [[[eco_find_inst $name] findITerm GCLK] getNet]
  set sinks [lsort -integer -index 1 [lmap iterm [eco_loads $net] {list $iterm [lindex [eco_center [$iterm getInst]] 0]}]]
  set groups [expr {int(ceil([llength $sinks] / double($eco_fanout_limit)))}]
  if {$groups < 2} {
    continue
  }
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer_name "${name}_leaf$group"
    set buffer [odb::dbInst_create $block [$db findMaster $eco_clock_buffer] $buffer_name]
    set leaf [odb::dbNet_create $block "${buffer_name}_clk"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
      lassign [eco_center [$iterm getInst]] px py
      incr x $px
      incr y $py
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer_name
  }
  puts "eco: clock gate $name drives $groups leaf buffers"
}
legalize_new_cells [lsort $new_cells]

# keep the revision ties from any later optimization
foreach entry $eco_cells {
  lassign $entry name master
  if {[string match sg13g2_tie* $master]} {
    [eco_find_inst $name] setDoNotTouch 1
  }
}

# check that no cell of the layout moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    if {[incr moved] <= 10} {
      puts "eco: moved [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [dict get $start_places $name] [$inst getLocation]"
    }
  }
}
if {$moved} {
  error "eco: $moved cells of the layout moved"
}
check_placement -verbose

# spares in the sites that the patch leaves free
place_spare_islands $folder/reports/spares.rpt

# route the changed nets
foreach net [lsort -unique $touched] {
  if {![catch {$net getName}] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $folder/reports/eco_route.drc.rpt -verbose 0
puts "eco: [check_antennas -report_file $folder/reports/eco.antenna.rpt] antenna violations"
save_stage $folder eco

# finish as the 1.0 layout was finished
strengthen_port_drivers $folder $finish_port_sizes
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set channel [open $folder/reports/moved.txt w]
puts $channel [join [lsort $moved] \n]
close $channel
puts "eco: [llength $moved] cells of the layout moved by the finish steps"
finish_layout $folder $core_clock $::env(FLOW_PARTITION_GDS)
report_clock_balance $folder/reports/final.balance.rpt $core_clock \
  [lsort [lmap inst [get_cells -filter "ref_name == $partition" *] {get_name $inst}]] $views
report_wire_length -summary > $folder/reports/final.wire.rpt
