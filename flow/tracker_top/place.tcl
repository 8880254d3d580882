# Top placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/setup.tcl

set views $::env(FLOW_VIEWS)
read_physical [list $views/$partition.lef]
read_stage $::env(FLOW_BUILD)/floorplan.odb [list $views/${partition}_slow.lib] slow
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal $signal_layers

# place once, by wire length alone, to find the scan order
global_placement -density $place_density -random_seed $place_seed

# Splice a chain of the top's flops behind a partition's chain output
#
# The chains run from the south edge through the four partitions in turn and
# end in the top's own flops. Behind the last partition they leave every
# partition pin on the net that the RTL gives it: the partition's output moves
# to the first flop, and a buffer drives the output port from the last.
proc splice_chain {members partition_pin out_port} {
  set block [ord::get_db_block]
  set pin [$block findITerm $partition_pin]
  set port_net [[$block findBTerm $out_port] getNet]
  set stem [string map {[ _ ] {}} $out_port]
  $pin disconnect
  set net [odb::dbNet_create $block ${stem}_chain]
  $pin connect $net
  foreach inst $members {
    [$inst findITerm [expr {[is_scan_flop $inst] ? "SCD" : "D"}]] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan_q"]
      $output connect $net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] ${stem}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[instance_center [lindex $members end]]
  $buffer setPlacementStatus PLACED
}

# End a chain on its last flop that is no synchronizer's first stage
proc end_clear_of_synchronizers {members patterns} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $members $index] getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
  }
  error "scan: a chain holds only first stages of synchronizers"
}

# Make a lockup latch that holds a chain's data through the high phase of the clock that launched it
proc lockup_latch {name flop} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_cell] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_high_cell] $name.tie]
  set high [odb::dbNet_create $block $name.high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[instance_center $flop]
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# Stitch the top's flops by location, per clock domain
#
# Each chain takes one band of the strip's core_clk flops. The few reg_clk
# flops end the last chain, whose output is timed on reg_clk, and a lockup
# latch passes the core_clk flops' data to them.
set block [ord::get_db_block]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [instance_center $inst] x y
    dict lappend domains [clock_source [$inst findITerm CLK]] [list $inst $x $y]
  }
}
if {[lsort [dict keys $domains]] ne [lsort [list $core_clock $register_clock]]} {
  error "scan: expected flops on $core_clock and $register_clock, found [dict keys $domains]"
}
set core_cells [lsort -integer -index 2 [dict get $domains $core_clock]]
set per_chain [expr {int(ceil(double([llength $core_cells]) / $scan_chains))}]
set last_partition [lindex [lsort [dict keys $partition_orientations]] end]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $core_cells [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set members [lmap cell [serpentine_order $band [serpentine_rows $band]] {lindex $cell 0}]
  if {$chain == $scan_chains - 1} {
    set register_cells [dict get $domains $register_clock]
    set trailers [lmap cell [serpentine_order $register_cells [serpentine_rows $register_cells]] {lindex $cell 0}]
    set latch [lockup_latch scan_lockup_$chain [lindex $members end]]
    set members [concat $members [list $latch] [end_clear_of_synchronizers $trailers $first_stage_patterns]]
  } else {
    set members [end_clear_of_synchronizers $members $first_stage_patterns]
  }
  splice_chain $members "$last_partition/$scan_out\[$chain\]" "$scan_out\[$chain\]"
  puts [format "scan chain %d: %d top flops behind %s" $chain [llength $members] $last_partition]
}

# Give scan_en its tree
#
# The tree is held while the placer times the design, since timing-driven
# placement takes out and rebuilds buffers on its own.
buffer_port_tree $scan_enable $scan_buffer $scan_fanout
global_connect
set scan_tree_cells [get_cells ${scan_enable}_tree_*]
set scan_tree_nets [get_nets ${scan_enable}_tree_*]
set_dont_touch $scan_tree_cells
set_dont_touch $scan_tree_nets

# place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
unset_dont_touch $scan_tree_cells
unset_dont_touch $scan_tree_nets

# buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# steps of a later release ahead of the final legalization
if {[info exists release_place_steps]} {
  foreach step $release_place_steps {
    source $step
  }
}

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $::env(FLOW_BUILD) placed
estimate_parasitics -placement
report_stage $::env(FLOW_BUILD) placed
check_flow_rules $::env(FLOW_BUILD)/reports/placed.checks [dict values $partition_orientations]

# route globally to read the congestion
tee -file $::env(FLOW_BUILD)/reports/placed.congestion.rpt {global_route -verbose -allow_congestion}
