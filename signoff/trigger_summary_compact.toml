# Trigger summary processor, compact derivative: sign-off configuration
# The same netlist, constraints and bench as trigger_summary, laid out in a smaller outline

include = ["signoff/trigger_summary_compact.limits.toml", "signoff/trigger_summary.common.toml"]
design = "design.json"

[files]
synth = "build/synth/trigger_summary.v"
def = "build/trigger_summary_compact/flow/trigger_summary.final.def"
gds = "build/trigger_summary_compact/flow/trigger_summary.final.gds"

# Ports and pin order of release 1.1, from its abstract; pins and outline move by design
# The check leaves supply pins out, so make check-taps LEVEL=trigger_summary_compact compares the twelve taps
# with the derivative's own abstract.
[frozen]
start = "signoff/release_1.1_abstract.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative keeps release 1.1's ports and their order on the same sides and layers, so that a chip can take either layout with the same connections, while its outline, pins and floorplan are its own"

# Peak workload, one accept in four, as for trigger_summary
# Average from the first frame to the last trigger, leaving out the ring write before and the drain after
[power]
workload = "test=workload +accept_every=4"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Supply taps on the derivative's core ring, three on each side edge, where the TopMetal2 straps cross it
# Copied from the grid stage's power_sources.toml; make power-sources fails when the outline moves them
sources.VDD = [
    ["TopMetal2", 2588.820, 287.280],
    ["TopMetal2", 2588.820, 816.480],
    ["TopMetal2", 2588.820, 1345.680],
    ["TopMetal2", 15.660, 287.280],
    ["TopMetal2", 15.660, 816.480],
    ["TopMetal2", 15.660, 1345.680],
]
sources.VSS = [
    ["TopMetal2", 2595.820, 325.080],
    ["TopMetal2", 2595.820, 854.280],
    ["TopMetal2", 2595.820, 1383.480],
    ["TopMetal2", 8.660, 325.080],
    ["TopMetal2", 8.660, 854.280],
    ["TopMetal2", 8.660, 1383.480],
]

# The derivative's outline: die 2604.48 x 1648.08 um around a 1.6:1 core of 2564.16 x 1602.72 um
[[goal]]
figure = "die_area_um2"
max = 4300000
