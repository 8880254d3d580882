# Tracker top, functional mode, release 2.0 (128 MHz)

# Clocks
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
create_clock -name reg_clk -period 32.55 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold scan off: scan_en at 0 selects the functional data inputs, and scan_mode at 0 puts the reset synchronizers back in the reset paths.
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
set reg [at_mean_arrival reg_clk]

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

# Scan chains, south
# The chains run from the south edge through the four partitions and then the top's own flops, and carry nothing in
# this mode. The tester keeps 2.5 ns each way, as at 8.68 ns: with the partitions' 3.87 ns share of the top's side of
# each boundary, the wire between the south edge and the nearest port slot has 1.37 ns, which scan_in and scan_out
# meet in the flat timing of every register. The last chain ends with the top's reg_clk flops, so its output is timed
# on reg_clk.
set_input_delay {*}$core -max 2.5 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$reg -max 2.5 [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]

# Register port, south
set_input_delay {*}$reg -max 14.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$reg -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$reg -max 14.0 [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$reg -min 0.0 [get_ports {cfg_rdata* cfg_ack}]

# Register clock to core clock
# The clocks are asynchronous and meet only in the register block's handshake, where synchronizers take the request and the
# acknowledge and the held words are read two edges later. Bound every crossing to one core_clk period, so that a held
# word lands before the request that qualifies it has passed the synchronizer, and drop hold, which has no meaning
# between them.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
# The resets are asserted asynchronously and released through a synchronizer in each domain and each partition. Bound each
# raw reset wire to one period of its own clock, so that a release reaches every synchronizer within a cycle, and drop hold.
# The top waits for status_alive from every partition, so a cycle between the releases does no harm. The input delays of 0
# only tie each reset to its domain for the bound.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 32.55 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
