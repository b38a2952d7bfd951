# Trigger summary processor: what both levels, trigger_summary and trigger_summary_compact, share
# Each level's own configuration includes this file beside its limits.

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
model = "tb/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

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

# Memory test status to the ring side
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.status_request"]
reason = "the status request is a level that a two-flop synchronizer brings into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.status_holding"]
reason = "the status holding register loads only while both handshake levels are low, so it is stable while the request is open, and the ring side copies it through a clock gate enabled by the synchronized request"

# Status acknowledge back to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.status_acknowledge"]
reason = "the status acknowledge is a level that a two-flop synchronizer brings back into the core"

# Power at the peak workload, 15% below release 1.1's 103.30 mW (run r11), with the workload above unchanged
[[goal]]
figure = "power_mw"
max = 87.8

# Decks
[decks]
extra_rules = false
