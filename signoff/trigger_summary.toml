# Trigger summary processor: sign-off configuration

include = ["signoff/trigger_summary.limits.toml", "signoff/trigger_summary.common.toml"]
design = "design.json"

[files]
synth = "build/synth/trigger_summary.v"
def = "build/flow/trigger_summary.final.def"
gds = "build/flow/trigger_summary.final.gds"

# Pins, pin order and outline of release 1.1, from its abstract
# The check leaves supply pins out, so make check-taps compares the twelve taps.
[frozen]
start = "signoff/release_1.1_abstract.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a low-power respin that must be a drop-in for release 1.1, so its ports, pins, pin order, die and core stay those of 1.1's final layout while the floorplan inside may change"

# Peak workload, one accept in four: the busiest readout at which every frame is still stored
# Average from the first frame to the last trigger, leaving out the ring write before and the drain after
# The memory test's power is measured on the same layout with -D power_run=test=memory -D power_from=memory_test_from_ns
# -D power_to=memory_test_to_ns, over the whole test of all twelve SRAMs.
[vars]
power_run = "test=workload +accept_every=4"
power_from = "workload_from_ns"
power_to = "workload_to_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Supply taps on the core ring, three on each side edge, where the TopMetal2 straps cross it
# Copied from the grid stage's power_sources.toml; make power-sources fails when the outline moves them
sources.VDD = [
    ["TopMetal2", 2957.460, 362.880],
    ["TopMetal2", 2957.460, 967.680],
    ["TopMetal2", 2957.460, 1572.480],
    ["TopMetal2", 15.660, 362.880],
    ["TopMetal2", 15.660, 967.680],
    ["TopMetal2", 15.660, 1572.480],
]
sources.VSS = [
    ["TopMetal2", 2964.460, 325.080],
    ["TopMetal2", 2964.460, 929.880],
    ["TopMetal2", 2964.460, 1534.680],
    ["TopMetal2", 8.660, 325.080],
    ["TopMetal2", 8.660, 929.880],
    ["TopMetal2", 8.660, 1534.680],
]
