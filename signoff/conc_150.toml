include = "signoff/conc_150.limits.toml"
design = "design_150.json"

# The grade's own build, and the ECO revision's, whose pins it keeps,
# e.g. -D eco=build/conc_eco_trial
[vars]
grade = "build/conc_150"
eco = "build/conc_eco"

[files]
synth = "$grade/1_synth.v"
def = "$grade/final.def"
gds = "$grade/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/conc_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conc_150_shift.sdc"]

# Port budgets of the other mode
# As in the 137.5 MHz revisions: the functional ports keep the scan ports'
# 10 ns in shift mode, and the scan ports take the base revision's stream and
# frame budgets in functional mode (the bunch chain's ports keep them in the
# constraints; the core chains' have this grade's 3.6 ns, which hold them),
# so that every port is timed in both.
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

# The ECO revision's interface
# The grade is laid out afresh, from its own synthesis, but keeps the ECO
# revision's ports, pin positions and order, and outline, so that the top
# takes either block in the same place.
[frozen]
start = "$eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 150 MHz grade takes the ECO revision's place at the top: the same ports, pins and outline"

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
