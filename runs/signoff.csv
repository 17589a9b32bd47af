name,figure,value
ancd,bench_bus_latency_cycles,3
ancd,bench_sample_busy_cycles,544
ancd,bench_sample_overruns,0
ancd,cell_area_um2,1.38451e+06
ancd,core_area_um2,3.31262e+06
ancd,die_area_um2,3.47723e+06
ancd,excepted_endpoints,12310
ancd,exceptions,6
ancd,hold_slack_ns,-0.029521
ancd,max_delays_ns,46.781
ancd,period_ns,6.781
ancd,power_mw,105.465
ancd,setup_slack_ns,-2.85547
ancd,synth_cells,149217
ancd,timed_endpoints,47740
ancd,wire_length_um,4.85767e+06
