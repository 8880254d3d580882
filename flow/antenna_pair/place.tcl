# Partition placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/setup.tcl

set macro_liberty [lmap macro $memories {memory_liberty $macro slow}]
read_stage $::env(FLOW_BUILD)/floorplan.odb $macro_liberty slow
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal $signal_layers

# place once, by wire length alone, to find the scan order
global_placement -density $place_density -random_seed $place_seed

# Stitch chains by location and give scan_en its tree
#
# The tree is held while the placer times the design, since timing-driven
# placement takes out and rebuilds buffers on its own.
stitch_scan_chains $scan_in $scan_out $scan_chains $first_stage_patterns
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
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $::env(FLOW_BUILD) placed
estimate_parasitics -placement
report_stage $::env(FLOW_BUILD) placed

# route globally to read the congestion
tee -file $::env(FLOW_BUILD)/reports/placed.congestion.rpt {global_route -verbose -allow_congestion}
