# Top settings

set design tracker_top
set partition antenna_pair

# floorplan
set aspect_ratio 1.5
set column_channel 30.0
set core_margin 45.0
set partition_halo 2.0
set row_halo 6.0
set partition_orientations {
  u_pair0 R0
  u_pair1 MY
  u_pair2 MX
  u_pair3 R180
}

# pins
set edge_layers_horizontal {Metal3 Metal5}
set edge_layers_vertical {Metal2 Metal4}
set pin_spacing_tracks 2
set register_port_width 160.0
set corner_clearance 20.0

# grid
set rail_width 0.44
set ring_width 12.0
set ring_spacing 5.0
set ring_offset 4.0
set supply_strap_width 10.0
set supply_strap_pitch 120.0
set strip_strap_width 4.0
set strip_strap_pitch 50.4
set band_strap_width 2.0
set band_strap_rows 8
set tap_widths {north 20.0 south 28.0}
set tap_positions_north {0.1667 0.5 0.8333}
set tap_positions_south {0.25 0.75}

# scan
set core_clock core_clk
set register_clock reg_clk
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_chains 8
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set first_stage_patterns {*first_stage*}
set scan_fanout 8
set scan_buffer sg13g2_buf_4

# place
set signal_layers Metal2-TopMetal1
set place_density 0.55
set place_seed 1

# clock
set trunk_buffer sg13g2_buf_16
set trunk_spacing 450.0
set branch_buffer sg13g2_buf_8
set trunk_layers Metal4-Metal5
set trunk_spacing_rule {Metal4:Metal5 *3}
set trunk_vias {Via4_DC1B Via4_DC1T Via4_DC1L Via4_DC1R}
set trunk_block_clearance 3.0
set balance_steps {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.0}
set balance_tolerance 0.06
set clock_cluster_size 8
set clock_max_skew 0.25
set setup_margin 0.05
set hold_margin 0.05

# route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set trunk_rounds 4

# finish
# A port driver is made stronger beyond 80% of its load limit (pF), since the
# flow's extraction reads about a tenth less load than sign-off's
set finish_port_sizes {sg13g2_buf_1 {0.24 sg13g2_buf_4} sg13g2_buf_2 {0.48 sg13g2_buf_4}}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# settings of a later release, from the folder that make names
if {[info exists ::env(FLOW_RELEASE_SETTINGS)]} {
  source [file join $::env(FLOW_RELEASE_SETTINGS) $design.tcl]
}
