# Thrapston-CONC, level conc: the specification's limits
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
period_ns = 7.2727             # 137.5 MHz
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
input_ns = [0.0, 2.6]

[[timing.port]]
name = "frame_*"
modes = ["func"]
output_ns = [0.0, 2.9]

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
figure = "die_area_um2"        # frozen outline: bounding box 1641.60 x 1708.56 um at 52% starting utilization
max = 2804773

[[goal]]
figure = "power_mw"            # sustained workload at the typical corner: 10% below the 58.8 mW of release 1.1
max = 52.9
