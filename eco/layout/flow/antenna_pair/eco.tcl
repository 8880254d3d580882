# Partition ECO

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/../lib/route.tcl
source $flow_dir/../lib/finish.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/../lib/spares.tcl
source $flow_dir/setup.tcl

# read the routed layout that the change starts from
set ::clock_tree_built 1
read_stage_scenes $::env(FLOW_START) $memories $::env(FLOW_MODES)
set_wire_values
set_routing_layers -signal $signal_layers
set_route_adjustments $route_adjustments
set folder $::env(FLOW_BUILD)
file mkdir $folder/reports

# make the changes inside one incremental round of the router
global_route -start_incremental
place_spare_islands $folder/reports/spares.rpt
global_route -end_incremental

# route the new nets and check them
detailed_route -output_drc $folder/reports/eco.drc.rpt
set antennas [check_antennas -report_file $folder/reports/eco.antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
  error "eco: antenna violations after routing, listed in $folder/reports/eco.antenna.rpt"
}
save_stage $folder eco

# fill, final views and GDS
finish_layout $folder $clock_port $::env(FLOW_MEMORY_GDS)
report_wire_length -summary > $folder/reports/final.wire.rpt
