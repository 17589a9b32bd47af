name,figure,value
ancd,bench_bus_latency_cycles,3
ancd,bench_sample_busy_cycles,544
ancd,bench_sample_overruns,0
ancd,cell_area_um2,1.3729e+06
ancd,core_area_um2,3.31262e+06
ancd,die_area_um2,3.47723e+06
ancd,excepted_endpoints,12292
ancd,exceptions,6
ancd,hold_slack_ns,0.0821
ancd,max_delays_ns,46.781
ancd,period_ns,6.781
ancd,power_mw,105.266
ancd,setup_slack_ns,0.023995
ancd,synth_cells,78245
ancd,timed_endpoints,47154
ancd,wire_length_um,4.69072e+06
ancd_eco,bench_bus_latency_cycles,3
ancd_eco,bench_sample_busy_cycles,544
ancd_eco,bench_sample_overruns,0
ancd_eco,cell_area_um2,1.36804e+06
ancd_eco,core_area_um2,3.31262e+06
ancd_eco,die_area_um2,3.47723e+06
ancd_eco,excepted_endpoints,12294
ancd_eco,exceptions,6
ancd_eco,hold_slack_ns,0.08168
ancd_eco,max_delays_ns,46.781
ancd_eco,period_ns,6.781
ancd_eco,power_mw,104.21
ancd_eco,setup_slack_ns,0.007774
ancd_eco,synth_cells,78107
ancd_eco,timed_endpoints,47140
ancd_eco,wire_length_um,4.63083e+06
