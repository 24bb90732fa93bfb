include = "signoff/conc.limits.toml"
design = "design.json"

[files]
synth = "build/conc/1_synth.v"
def = "build/conc/final.def"
gds = "build/conc/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/conc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conc_shift.sdc"]

# Port budgets of the other mode
# The functional ports keep the scan ports' 10 ns in shift mode, and the scan ports take the streams'
# and the frame's budgets in functional mode, so that every port is timed in both.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "stream*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "downlink_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "bx_rst_n"]
modes = ["func"]
reason = "reset ports, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_fifo.write_gray"]
stages = 3
gated_by = ["u_control.u_bunch_reset_core_sync.sync_out"]
reason = "Gray write pointer of the downlink FIFO; the core's copy of the bunch reset clears its later stages"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_fifo.entries"]
reason = "downlink FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bunch_reset_sync.stage2"]
reason = "bunch-domain reset, seen by the core as a level through two flops"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# Power
[power]
workload = "test=workload"
