# Trigger summary, scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test controls
# Hold scan shift on: every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on: the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core clock inputs
set core_inputs [get_ports {tow_* prx_* ro_ready l1_* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs

# Core clock outputs
set core_outputs [get_ports {ptx_* ro_data* ro_valid ro_last trg_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring clock inputs and outputs
set_input_delay {*}$ring -max 10.0 [get_ports {ring_din ring_update scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_din ring_update scan_in[8]}]
set_output_delay {*}$ring -max 10.0 [get_ports {ring_dout scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_dout scan_out[8]}]

# Asynchronous resets
# Bound rst_n and ring_rst_n to one shift period: both are asynchronous and pass their synchronizers straight to the flops here.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop the removal check on the raw resets: the tester holds them inactive while it shifts.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core handshake
# Bound ring to core paths to one shift period: the clocks are asynchronous and the chains never cross between them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold from ring to core: the clocks are asynchronous and the capture is synchronized.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound core to ring paths to one shift period: the clocks are asynchronous and the chains never cross between them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from core to ring: the clocks are asynchronous and the capture is synchronized.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
