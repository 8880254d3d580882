# Antenna pair, functional mode, release 2.0 (128 MHz)

# Clock
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Mode
# Hold scan off: scan_en at 0 selects the functional data inputs, and scan_mode at 0 puts the reset synchronizer back in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Boundary with the top
# Every port is registered on both sides of the boundary. At 8.68 ns the top took 4.3 ns for its flop's clock to output,
# its wire from the strip to the port slot and up to 0.7 ns of clock skew between the levels. At 7.8125 ns the period is
# split in the same proportion: the top takes 3.87 ns, and the partition keeps the remaining 3.94 ns, less uncertainty,
# for the wire between the port and its own flop. The chain ports are boundary ports like the others, since the chains
# run from one partition to the next.
set_input_delay {*}$core -max 3.87 [get_ports {sample_* seed_* broadcast_* command_* tap_stop cfg_* scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {sample_* seed_* broadcast_* command_* tap_stop cfg_* scan_in*}]
set_output_delay {*}$core -max 3.87 [get_ports {tap_data* tap_valid tap_last status_* scan_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {tap_data* tap_valid tap_last status_* scan_out*}]

# Reset
# The raw reset is asserted asynchronously and released through the partition's own synchronizer. Bound its wire to one
# period, so that the release reaches the synchronizer within a cycle of the top's, and drop hold. The input delay of 0
# only ties the reset to core_clk for the bound and for the partition's timing view.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
