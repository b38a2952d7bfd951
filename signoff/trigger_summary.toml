# Trigger summary processor: sign-off configuration

include = "signoff/trigger_summary.limits.toml"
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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Readout ready and level-1 decisions
[[timing.port]]
name = ["ro_ready"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

# Scan ports in the functional mode, at the west edge budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first global placement"

# Shift mode comes first: its resets bypass the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes both resets straight to the flops, and the tester holds them inactive while it shifts"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a reset synchronizer in each domain"

# Ring handshake into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.ring_request"]
reason = "the request is a level that a two-flop synchronizer brings into the core"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.ring_holding"]
reason = "the holding register is stable while the request is open, and the core copies it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.ring_running"]
reason = "the ring side's running flag is a level, set once the ring reset is released, that a two-flop synchronizer brings into the core"

# Ring handshake back to the ring side
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.core_acknowledge", "u_config_ring.core_resend"]
reason = "the acknowledge and the reload request are levels that two-flop synchronizers bring into the ring domain"

# Peak workload, one accept in four: the busiest readout at which every frame is still stored
# Average from the first frame to the last trigger, leaving out the ring write before and the drain after
[power]
workload = "test=workload +accept_every=4"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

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

# Power at the peak workload, 15% below release 1.1's 103.30 mW (run r11), with the workload above unchanged
[[goal]]
figure = "power_mw"
max = 87.8

# Decks
[decks]
extra_rules = false
