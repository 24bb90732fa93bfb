name,figure,value
conc,bench_workload_bunches,582
conc,bench_workload_cycles,1746
conc,cell_area_um2,622209
conc,core_area_um2,2.73355e+06
conc,cycles_per_bunch,3
conc,die_area_um2,2.80477e+06
conc,excepted_endpoints,38
conc,exceptions,14
conc,hold_slack_ns,0.058159
conc,max_delays_ns,6
conc,period_ns,7.2727
conc,power_mw,57.945
conc,setup_slack_ns,0.953066
conc,synth_cells,31342
conc,timed_endpoints,21786
conc,wire_length_um,2.73397e+06
