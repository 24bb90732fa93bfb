name,figure,value
conc,bench_workload_bunches,582
conc,bench_workload_cycles,1746
conc,cell_area_um2,644742
conc,core_area_um2,2.73355e+06
conc,cycles_per_bunch,3
conc,die_area_um2,2.80477e+06
conc,excepted_endpoints,38
conc,exceptions,14
conc,hold_slack_ns,0.036547
conc,max_delays_ns,6
conc,period_ns,7.2727
conc,power_mw,51.4532
conc,setup_slack_ns,0.495028
conc,synth_cells,30369
conc,timed_endpoints,21910
conc,wire_length_um,3.77506e+06
conc_eco,bench_workload_bunches,582
conc_eco,bench_workload_cycles,1746
conc_eco,cell_area_um2,645331
conc_eco,core_area_um2,2.73355e+06
conc_eco,cycles_per_bunch,3
conc_eco,die_area_um2,2.80477e+06
conc_eco,excepted_endpoints,38
conc_eco,exceptions,14
conc_eco,hold_slack_ns,0.036547
conc_eco,max_delays_ns,6
conc_eco,period_ns,7.2727
conc_eco,power_mw,51.485
conc_eco,setup_slack_ns,0.495028
conc_eco,synth_cells,30369
conc_eco,timed_endpoints,21910
conc_eco,wire_length_um,3.78355e+06
