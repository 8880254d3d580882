# Partition settings

set design antenna_pair
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# floorplan
set utilization_target 0.52
set port_slot_width 200.0
set macro_halo 10.0
set strip_gap 20.0
set core_margin_x 4.8
set core_margin_y 3.78
set north_orientation R0
set south_orientation MX

# pins
set pin_layers {Metal2 Metal4}
set pin_cross_layer Metal3
set pin_spacing_tracks 2
set clock_pin_layer Metal4
set clock_pin_pitch 0.48
set clock_pin_size {0.4 1.0}
set clock_pin_room 4.0

# grid
set rail_width 0.44
set band_strap_width 2.0
set band_strap_rows 8
set supply_strap_width 4.0
set supply_strap_pitch 50.4
set supply_strap_offset 10.0

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_fanout 8
set scan_buffer sg13g2_buf_4
set first_stage_patterns {*first_stage*}

# place
set signal_layers Metal1-Metal5
set place_density 0.62
set place_seed 1

# clock tree and repair
set clock_port core_clk
set clock_cluster_size 8
set clock_max_skew 0.25
set trunk_layers Metal4-Metal5
set trunk_spacing_rule {Metal4:Metal5 *3}
set trunk_vias {Via4_DC1B Via4_DC1T Via4_DC1L Via4_DC1R}
set trunk_block_clearance 3.0
set trunk_rounds 4
set setup_margin 0.05
set hold_margin 0.1

# route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set decap_cells {sg13g2_decap_8 0.035 sg13g2_decap_4 0.017}
set decap_target_pf 50
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# settings of a later release, from the folder that make names
if {[info exists ::env(FLOW_RELEASE_SETTINGS)]} {
  source [file join $::env(FLOW_RELEASE_SETTINGS) $design.tcl]
}
