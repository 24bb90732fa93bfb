name,figure,value
conc,bench_workload_bunches,585
conc,bench_workload_cycles,1755
conc,cell_area_um2,693426
conc,core_area_um2,2.73355e+06
conc,cycles_per_bunch,3
conc,die_area_um2,2.80477e+06
conc,excepted_endpoints,38
conc,exceptions,14
conc,hold_slack_ns,0.052163
conc,max_delays_ns,6
conc,period_ns,7.2727
conc,power_mw,52.2099
conc,setup_slack_ns,0.698181
conc,synth_cells,32753
conc,timed_endpoints,22112
conc,wire_length_um,4.07414e+06
conc_150,bench_workload_bunches,585
conc_150,bench_workload_cycles,1755
conc_150,cell_area_um2,709472
conc_150,core_area_um2,2.73355e+06
conc_150,cycles_per_bunch,3
conc_150,die_area_um2,2.80477e+06
conc_150,excepted_endpoints,38
conc_150,exceptions,14
conc_150,hold_slack_ns,0.091802
conc_150,max_delays_ns,6
conc_150,period_ns,6.6667
conc_150,power_mw,56.8573
conc_150,setup_slack_ns,0.370539
conc_150,synth_cells,32713
conc_150,timed_endpoints,22112
conc_150,wire_length_um,4.09066e+06
conc_eco,bench_workload_bunches,585
conc_eco,bench_workload_cycles,1755
conc_eco,cell_area_um2,694015
conc_eco,core_area_um2,2.73355e+06
conc_eco,cycles_per_bunch,3
conc_eco,die_area_um2,2.80477e+06
conc_eco,excepted_endpoints,38
conc_eco,exceptions,14
conc_eco,hold_slack_ns,0.052163
conc_eco,max_delays_ns,6
conc_eco,period_ns,7.2727
conc_eco,power_mw,52.2409
conc_eco,setup_slack_ns,0.698181
conc_eco,synth_cells,32753
conc_eco,timed_endpoints,22112
conc_eco,wire_length_um,4.08261e+06
