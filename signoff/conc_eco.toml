include = "signoff/conc.limits.toml"
design = "design.json"

# The base revision's build and the ECO's own, e.g. -D eco=build/conc_eco_trial
[vars]
base = "build/conc"
eco = "build/conc_eco"

# The ECO keeps the base revision's RTL, so the netlist to compare with is the
# frozen synthesis.
[files]
synth = "$base/1_synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["eco/conc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/conc_shift.sdc"]

# Revised port budgets
# The specification's limits name the base budgets for these ports first, and
# the first entry that names a port binds, so these two bind nothing. Our own
# check (make eco-port-budgets) holds the ECO's constraints to 3.6 ns.
[[timing.port]]
name = "stream*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "frame_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# Port budgets of the other mode
# As in the base revision: the functional ports keep the scan ports' 10 ns in
# shift mode, and the scan ports take the base stream and frame budgets in
# functional mode, so that every port is timed in both.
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

# Frozen from the base revision
# The 65 frame pins move to the north edge's east half. Every other pin, the
# outline, the placement of every base cell, the clock tree and the logic stay.
# Each frame port gets one new buffer next to its new pin; buffers drop out of
# the logic comparison and added cells are not placement changes, so the pins
# are the only exception.
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["frame_valid", "frame_data"]
reason = "frame_valid and frame_data move from the east edge to the east half of the north edge, which the top asked for after its bond-out review"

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
