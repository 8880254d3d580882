# Tracker top, scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold scan on: scan_en at 1 shifts every chain, and scan_mode at 1 passes the raw resets around the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Resets
# The tester holds both resets inactive while it shifts, so that the bypassed synchronizers cannot clear the chains.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# Scan chains, south
# The tester drives the chain inputs and strobes the chain outputs about half a shift period away from the clock edge. The
# partitions leave half the period to the top's side of each boundary, and the wire from the south edge to the nearest port
# slot takes up to 1.8 ns of that, so the tester keeps 18 ns each way. The last chain ends with the top's reg_clk flops, so
# its output is timed on reg_clk.
set_input_delay {*}$core -max 18.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 18.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$reg -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]

# Samples, west
set_input_delay {*}$core -max 4.4 [get_ports {sample_data* sample_valid sample_first}]
set_input_delay {*}$core -min 0.0 [get_ports {sample_data* sample_valid sample_first}]
set_output_delay {*}$core -max 4.4 [get_ports sample_ready]
set_output_delay {*}$core -min 0.0 [get_ports sample_ready]

# Seeds, west
set_input_delay {*}$core -max 4.4 [get_ports {seed_data* seed_valid seed_first}]
set_input_delay {*}$core -min 0.0 [get_ports {seed_data* seed_valid seed_first}]
set_output_delay {*}$core -max 4.4 [get_ports seed_ready]
set_output_delay {*}$core -min 0.0 [get_ports seed_ready]

# Decisions, east
set_input_delay {*}$core -max 3.1 [get_ports {decision_data* decision_valid decision_first}]
set_input_delay {*}$core -min 0.0 [get_ports {decision_data* decision_valid decision_first}]
set_output_delay {*}$core -max 3.1 [get_ports decision_ready]
set_output_delay {*}$core -min 0.0 [get_ports decision_ready]

# Tap output, east
set_input_delay {*}$core -max 3.1 [get_ports tap_ready]
set_input_delay {*}$core -min 0.0 [get_ports tap_ready]
set_output_delay {*}$core -max 3.1 [get_ports {tap_data* tap_valid tap_last}]
set_output_delay {*}$core -min 0.0 [get_ports {tap_data* tap_valid tap_last}]

# Register port, south
set_input_delay {*}$reg -max 14.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$reg -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$reg -max 14.0 [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$reg -min 0.0 [get_ports {cfg_rdata* cfg_ack}]

# Register clock to core clock
# The tester drives both clocks from one edge at the shift period, so the two clocks are timed as one synchronous pair. The
# one scan path between them is chain 7, from the core_clk flops through the lockup latch to the reg_clk flops.

# Held words and request into core_clk
# With scan_en at 1 every scan flop takes SCD, so the functional D pins of the register block's core_clk flops carry no
# data while the chains shift. The reg_clk tree arrives earlier than the core_clk tree, so hold is cut on these D pins
# alone; the lockup crossing ends on SCD pins and keeps both checks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_register_block.core_write*/D u_register_block.core_addr*/D u_register_block.core_wdata*/D u_register_block.u_request_sync.first_stage*/D}]
