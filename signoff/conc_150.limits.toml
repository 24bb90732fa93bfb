# Thrapston-CONC, level conc_150: the 150 MHz speed grade, with the ECO
# revision's interface (frame pins on the north edge's east half, stream and
# frame budgets of 3.6 ns), laid out afresh in the same outline
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000

[limits]
ir_drop_pct = 2.5              # the one level holds the whole budget

[timing]
max_delay_ns = 6.0             # crossings and asynchronous inputs, under one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.6667             # 150 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "bx_clk"
modes = ["func"]
period_ns = 25.0               # 40 MHz
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "stream*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "frame_*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "downlink_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "cycles_per_bunch"    # sustained workload: core cycles per bunch
value = "bench_workload_cycles / bench_workload_bunches"
max = 3.0

[[goal]]
figure = "die_area_um2"        # the same frozen outline: bounding box 1641.60 x 1708.56 um
max = 2804773

[[goal]]
figure = "power_mw"            # sustained workload at the typical corner: the 137.5 MHz goal's energy per core cycle, 52.9 x 150 / 137.5
max = 57.7
