name,figure,value
albion_ota,bench_latency_cycles,14
albion_ota,bench_refresh_cycles,76565
albion_ota,bench_stall_cycles,0
albion_ota,cell_area_um2,10563.2
albion_ota,core_area_um2,57640
albion_ota,die_area_um2,59836.9
albion_ota,excepted_endpoints,303
albion_ota,exceptions,11
albion_ota,hold_slack_ns,0.004003
albion_ota,max_delays_ns,1.16257
albion_ota,period_ns,1.16257
albion_ota,power_mw,94.3953
albion_ota,setup_slack_ns,0.054243
albion_ota,synth_cells,71852
albion_ota,timed_endpoints,44206
albion_ota,wire_length_um,496493
albion_ota_eco,bench_latency_cycles,14
albion_ota_eco,bench_refresh_cycles,76565
albion_ota_eco,bench_stall_cycles,0
albion_ota_eco,cell_area_um2,10719.1
albion_ota_eco,core_area_um2,57640
albion_ota_eco,die_area_um2,59836.9
albion_ota_eco,excepted_endpoints,303
albion_ota_eco,exceptions,11
albion_ota_eco,hold_slack_ns,0.004663
albion_ota_eco,max_delays_ns,1.16257
albion_ota_eco,period_ns,1.16257
albion_ota_eco,power_mw,94.879
albion_ota_eco,setup_slack_ns,0.022901
albion_ota_eco,synth_cells,71852
albion_ota_eco,timed_endpoints,44206
albion_ota_eco,wire_length_um,498739
