# Trigger summary, synthesis

# Start from the functional mode
source [file join [file dirname [info script]] func.sdc]

# Core reset and test mode
# Time rst_n and scan_mode from clk in place of the reset exceptions. Synthesis keeps an enable as a multiplexer where the register that drives it has a clear that it cannot time, and every core clear passes the reset synchronizer's test bypass from these two ports.
# The assertion stays asynchronous, but it clears each register behind a clock gate over the same net as the registers that drive its enable, so an enable that changes then clocks no value that is kept.
# Layout and sign-off keep the exceptions of the functional mode.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay {*}$core 0.0 [get_ports {rst_n scan_mode}]
