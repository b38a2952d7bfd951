# Trigger summary processor, compact outline: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 31,000 standard cells
cells = 62000

[limits]
# 24 mV at 1.25 times peak power is 19.2 mV at peak, 1.6% of the typical 1.2 V
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Core clock, 120.24 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

# Register ring, 20 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Tower and partner streams
[[timing.port]]
name = ["tow_*", "prx_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Partner and readout links
[[timing.port]]
name = ["ptx_*", "ro_*"]
modes = ["func"]
output_ns = [0.0, 3.7]

# Trigger bits, which cross the die to pads
[[timing.port]]
name = ["trg_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

# Register ring ports, on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Throughput: one frame every 192 cycles in the sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 192

# Level-1 budget: 80 cycles to the trigger bits, in every bench run
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 80
