# Trigger summary, functional mode

# Core clock
create_clock -name clk -period 8.316 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test controls
# Hold scan shift off: functional data reaches every flop.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off: the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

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

# Tower and partner streams
set_input_delay {*}$core -max 3.3 [get_ports {tow_* prx_*}]
set_input_delay {*}$core -min 0.0 [get_ports {tow_* prx_*}]

# Partner and readout links
set_output_delay {*}$core -max 3.7 [get_ports {ptx_* ro_data* ro_valid ro_last}]
set_output_delay {*}$core -min 0.0 [get_ports {ptx_* ro_data* ro_valid ro_last}]
set_input_delay {*}$core -max 3.7 [get_ports ro_ready]
set_input_delay {*}$core -min 0.0 [get_ports ro_ready]

# Trigger bits and level-1 decisions
set_output_delay {*}$core -max 4.2 [get_ports trg_*]
set_output_delay {*}$core -min 0.0 [get_ports trg_*]
set_input_delay {*}$core -max 4.2 [get_ports l1_*]
set_input_delay {*}$core -min 0.0 [get_ports l1_*]

# Core scan chains, idle in this mode, at the west edge budget
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.2 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.2 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# Register ring ports
set_input_delay {*}$ring -max 20.0 [get_ports {ring_din ring_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_din ring_update}]
set_output_delay {*}$ring -max 20.0 [get_ports ring_dout]
set_output_delay {*}$ring -min 0.0 [get_ports ring_dout]

# Ring scan chain, idle in this mode, at the ring port budget
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
# Bound rst_n and ring_rst_n to one core period: both are asynchronous and reach only reset synchronizers.
set_max_delay 8.316 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop the removal check on the raw resets: their release is resynchronized in each domain.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core handshake
# Bound ring to core paths to one core period: they are the request synchronizer and the holding register, which is stable while a request is open.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold from ring to core: the clocks are asynchronous and the capture is synchronized.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound core to ring paths to one core period: they are the acknowledge and the reload request, which enter two-flop synchronizers.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from core to ring: the clocks are asynchronous and the capture is synchronized.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
