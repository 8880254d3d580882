# Fill, final views and GDS

# Fill the rows that are left with plain fill cells
proc place_fill {cells} {
  filler_placement $cells
  global_connect
  check_placement -verbose
}

# Stream the GDS from the database with the cells' and macros' layouts
#
# The memories' GDS holds empty bit-cell placeholders that the stream must
# accept as they are.
proc stream_gds {file cell_gds} {
  write_gds -tech $::platform_folder/sg13g2.lyt \
    -cells [concat [list $::platform_folder/gds/sg13g2_stdcell.gds] $cell_gds] \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    $file
}

# Time the layout from extracted parasitics
#
# Extraction drops the router's patches, so it runs after the stage is saved.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::platform_folder/rcx_patterns.rules -for_timing
}

# Check the routes against the rules and count the markers
proc check_routes {file} {
  drt::check_drc -output_file $file
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Fill, check, save and stream a routed layout, then time it extracted
proc finish_layout {folder clock cell_gds} {
  place_fill $::fill_cells
  puts "finish: [check_routes $folder/reports/final.drc.rpt] router violations"
  puts "finish: [check_wiring] wiring faults"
  puts "finish: [check_antennas -report_file $folder/reports/final.antenna.rpt] antenna violations"

  save_stage $folder final
  stream_gds $folder/final.gds $cell_gds
  puts "finish: GDS written to $folder/final.gds"

  extract_for_timing
  report_stage $folder final
  report_clock_tree $folder final $clock
}

# Strengthen the port drivers whose extracted load nears their limit
#
# A port buffer in the strip drives up to a millimetre of wire to the south
# edge, and its extracted load can end just over the limit that the global
# routes left it under. The buffer takes a stronger size and only its nets
# are routed again, so the clock trunk keeps its wiring.
proc strengthen_port_drivers {folder sizes} {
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
      if {[dict exists $sizes $master] && $load > [lindex [dict get $sizes $master] 0]} {
        unset_dont_touch $inst
        replace_cell [get_full_name $inst] [lindex [dict get $sizes $master] 1]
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
}
