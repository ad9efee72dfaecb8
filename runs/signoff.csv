name,figure,value
albion_ota,bench_latency_cycles,14
albion_ota,bench_refresh_cycles,76565
albion_ota,bench_stall_cycles,0
albion_ota,cell_area_um2,10403.4
albion_ota,core_area_um2,57699.3
albion_ota,die_area_um2,59897.3
albion_ota,excepted_endpoints,444
albion_ota,exceptions,14
albion_ota,hold_slack_ns,0.000635
albion_ota,max_delays_ns,1.16257
albion_ota,period_ns,1.16257
albion_ota,power_mw,94.6071
albion_ota,setup_slack_ns,0.04388
albion_ota,synth_cells,71853
albion_ota,timed_endpoints,44206
albion_ota,wire_length_um,490807
albion_ota_eco,bench_latency_cycles,14
albion_ota_eco,bench_refresh_cycles,76565
albion_ota_eco,bench_stall_cycles,0
albion_ota_eco,cell_area_um2,10555.7
albion_ota_eco,core_area_um2,57699.3
albion_ota_eco,die_area_um2,59897.3
albion_ota_eco,excepted_endpoints,444
albion_ota_eco,exceptions,14
albion_ota_eco,hold_slack_ns,0.002268
albion_ota_eco,max_delays_ns,1.16257
albion_ota_eco,period_ns,1.16257
albion_ota_eco,power_mw,95.0887
albion_ota_eco,setup_slack_ns,0.027685
albion_ota_eco,synth_cells,71853
albion_ota_eco,timed_endpoints,44206
albion_ota_eco,wire_length_um,492673
