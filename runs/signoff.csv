name,figure,value
ancd,bench_bus_latency_cycles,3
ancd,bench_sample_busy_cycles,544
ancd,bench_sample_overruns,0
ancd,cell_area_um2,1.36791e+06
ancd,core_area_um2,3.31262e+06
ancd,die_area_um2,3.47723e+06
ancd,excepted_endpoints,12294
ancd,exceptions,6
ancd,hold_slack_ns,0.077358
ancd,max_delays_ns,46.781
ancd,period_ns,6.781
ancd,power_mw,104.212
ancd,setup_slack_ns,0.007775
ancd,synth_cells,78087
ancd,timed_endpoints,47682
ancd,wire_length_um,4.63041e+06
