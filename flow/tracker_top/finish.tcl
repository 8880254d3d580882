# Top fill and final views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/../lib/finish.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/setup.tcl
source $flow_dir/stage.tcl

set ::clock_tree_built 1
set modes $::env(FLOW_MODES)
set views $::env(FLOW_VIEWS)
read_top_scenes $::env(FLOW_BUILD)/routed.odb $views $modes
set_wire_values
set folder $::env(FLOW_BUILD)

strengthen_port_drivers $folder $finish_port_sizes
finish_layout $folder $core_clock $::env(FLOW_PARTITION_GDS)
report_clock_balance $folder/reports/final.balance.rpt $core_clock \
  [lsort [lmap inst [get_cells -filter "ref_name == $partition" *] {get_name $inst}]] $views
report_wire_length -summary > $folder/reports/final.wire.rpt
