# Partition clock tree and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/setup.tcl

set modes $::env(FLOW_MODES)
read_stage_scenes $::env(FLOW_BUILD)/placed.odb $memories $modes
set_wire_values
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Hold the scan_en tree
#
# Both modes hold scan_en constant, so repair would see its buffers as free to
# remove, while shift needs them.
set scan_tree_cells [get_cells ${scan_enable}_tree_*]
set scan_tree_nets [get_nets ${scan_enable}_tree_*]
set_dont_touch $scan_tree_cells
set_dont_touch $scan_tree_nets

# Build the tree with a skew bound
#
# The top balances its own tree against this partition's latency, so the
# partition keeps its skew small. Liberty's fanout limit of 8 binds the
# clock buffers too, so the leaf clusters hold 8 sinks at most.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# time the ports from the built tree
read_constraints_after_tree $modes
estimate_parasitics -placement
report_clock_tree $::env(FLOW_BUILD) clock $clock_port

# Repair setup and hold at both corners in both modes
#
# Hold into the memories needs its margin most, since their hold times at the
# slow corner reach 1 ns.
repair_design
repair_scenes $setup_margin $hold_margin

# Give the net from the clock pin to the root buffer the trunk's rule
#
# The top's trunk runs at double width with double cuts up to this pin, so the
# partition carries it on to its first buffer level.
set root_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
create_ndr -name clock_trunk -width *2 -spacing $trunk_spacing_rule -via $trunk_vias
assign_ndr -ndr clock_trunk -net [$root_net getName]
set_net_routing -layers $trunk_layers [get_nets [$root_net getName]]

# legalize
unset_dont_touch $scan_tree_cells
unset_dont_touch $scan_tree_nets
global_connect
detailed_placement
check_placement -verbose

save_stage $::env(FLOW_BUILD) clock
estimate_parasitics -placement
report_stage $::env(FLOW_BUILD) clock
