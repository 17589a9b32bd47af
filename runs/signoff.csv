name,figure,value
ancd,bench_bus_latency_cycles,3
ancd,bench_sample_busy_cycles,544
ancd,bench_sample_overruns,0
ancd,cell_area_um2,1.36824e+06
ancd,core_area_um2,3.31262e+06
ancd,die_area_um2,3.47723e+06
ancd,excepted_endpoints,12300
ancd,exceptions,6
ancd,hold_slack_ns,0.081782
ancd,max_delays_ns,46.781
ancd,period_ns,6.781
ancd,power_mw,104.228
ancd,setup_slack_ns,0.023592
ancd,synth_cells,78087
ancd,timed_endpoints,47685
ancd,wire_length_um,4.62989e+06
