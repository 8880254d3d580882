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

# Strengthen the port drivers whose extracted load nears their limit
#
# A port buffer in the strip drives up to a millimetre of wire to the south
# edge, and its extracted load can end just over the limit that the global
# routes left it under. The buffer takes a stronger size and only its nets
# are routed again, so the clock trunk keeps its wiring.
extract_for_timing
global_route -start_incremental
set resized {}
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  with_output_to_variable text {report_net -digits 4 [get_full_name $net]}
  if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
    error "finish: no load reported for [get_full_name $net]"
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[dict exists $finish_port_sizes $master] && $load > [lindex [dict get $finish_port_sizes $master] 0]} {
      unset_dont_touch $inst
      replace_cell [get_full_name $inst] [lindex [dict get $finish_port_sizes $master] 1]
      set_dont_touch $inst
      lappend resized "[get_full_name $inst] ($load pF)"
    }
  }
}
puts "finish: [llength $resized] port drivers made stronger: [join $resized {, }]"
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $folder/reports/eco.drc.rpt -verbose 0

# fill and check the routes
place_fill $fill_cells
puts "finish: [check_routes $folder/reports/final.drc.rpt] router violations"
puts "finish: [check_wiring] wiring faults"
puts "finish: [check_antennas -report_file $folder/reports/final.antenna.rpt] antenna violations"

save_stage $folder final
stream_gds $folder/final.gds $::env(FLOW_PARTITION_GDS)
puts "finish: GDS written to $folder/final.gds"

# time the extracted layout
extract_for_timing
report_stage $folder final
report_clock_tree $folder final $core_clock
report_clock_balance $folder/reports/final.balance.rpt $core_clock \
  [lsort [lmap inst [get_cells -filter "ref_name == $partition" *] {get_name $inst}]] $views
report_wire_length -summary > $folder/reports/final.wire.rpt
