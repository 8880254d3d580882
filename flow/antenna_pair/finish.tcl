# Partition fill and final views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/../lib/finish.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/setup.tcl

set ::clock_tree_built 1
set modes $::env(FLOW_MODES)
read_stage_scenes $::env(FLOW_BUILD)/routed.odb $memories $modes
set_wire_values

set folder $::env(FLOW_BUILD)
finish_layout $folder $clock_port $::env(FLOW_MEMORY_GDS)
report_wire_length -summary > $folder/reports/final.wire.rpt
