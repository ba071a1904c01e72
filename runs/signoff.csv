name,figure,value
spike_router,bench_entries_per_cycle,2
spike_router,bench_latency_cycles,12
spike_router,bench_steady_end_ns,142439
spike_router,bench_steady_start_ns,124980
spike_router,cell_area_um2,780078
spike_router,core_area_um2,3.20286e+06
spike_router,die_area_um2,3.28147e+06
spike_router,excepted_endpoints,2144
spike_router,exceptions,14
spike_router,hold_slack_ns,0.102134
spike_router,max_delays_ns,48.5
spike_router,period_ns,8.5
spike_router,power_mw,15.3245
spike_router,setup_slack_ns,0.669861
spike_router,synth_cells,22849
spike_router,timed_endpoints,36701
spike_router,wire_length_um,3.28731e+06
spike_router_compact,bench_entries_per_cycle,2
spike_router_compact,bench_latency_cycles,12
spike_router_compact,bench_steady_end_ns,142439
spike_router_compact,bench_steady_start_ns,124980
spike_router_compact,cell_area_um2,782768
spike_router_compact,core_area_um2,2.55432e+06
spike_router_compact,die_area_um2,2.62458e+06
spike_router_compact,excepted_endpoints,2158
spike_router_compact,exceptions,14
spike_router_compact,hold_slack_ns,0.07685
spike_router_compact,max_delays_ns,48.5
spike_router_compact,period_ns,8.5
spike_router_compact,power_mw,14.397
spike_router_compact,setup_slack_ns,0.955312
spike_router_compact,synth_cells,22972
spike_router_compact,timed_endpoints,36883
spike_router_compact,wire_length_um,2.99286e+06
spike_router_eco,bench_entries_per_cycle,2
spike_router_eco,bench_latency_cycles,12
spike_router_eco,bench_steady_end_ns,142439
spike_router_eco,bench_steady_start_ns,124980
spike_router_eco,cell_area_um2,782195
spike_router_eco,cells_added_and_moved,211
spike_router_eco,core_area_um2,3.20286e+06
spike_router_eco,die_area_um2,3.28147e+06
spike_router_eco,excepted_endpoints,2156
spike_router_eco,exceptions,14
spike_router_eco,hold_slack_ns,0.102239
spike_router_eco,max_delays_ns,48.5
spike_router_eco,period_ns,8.5
spike_router_eco,power_mw,15.373
spike_router_eco,setup_slack_ns,0.659821
spike_router_eco,synth_cells,22922
spike_router_eco,timed_endpoints,36737
spike_router_eco,wire_length_um,3.31526e+06
spike_router_fast,bench_entries_per_cycle,2
spike_router_fast,bench_latency_cycles,12
spike_router_fast,bench_steady_end_ns,140314
spike_router_fast,bench_steady_start_ns,124909
spike_router_fast,cell_area_um2,781843
spike_router_fast,core_area_um2,3.20286e+06
spike_router_fast,die_area_um2,3.28147e+06
spike_router_fast,excepted_endpoints,2158
spike_router_fast,exceptions,14
spike_router_fast,hold_slack_ns,0.10436
spike_router_fast,max_delays_ns,47.5
spike_router_fast,period_ns,7.5
spike_router_fast,power_mw,16.5173
spike_router_fast,setup_slack_ns,0.22648
spike_router_fast,synth_cells,22999
spike_router_fast,timed_endpoints,36821
spike_router_fast,wire_length_um,3.33495e+06
spike_router_large,bench_entries_per_cycle,2
spike_router_large,bench_latency_cycles,12
spike_router_large,bench_steady_end_ns,142362
spike_router_large,bench_steady_start_ns,124980
spike_router_large,cell_area_um2,772953
spike_router_large,core_area_um2,4.62589e+06
spike_router_large,die_area_um2,4.72026e+06
spike_router_large,excepted_endpoints,2158
spike_router_large,exceptions,14
spike_router_large,hold_slack_ns,0.075673
spike_router_large,max_delays_ns,48.5
spike_router_large,period_ns,8.5
spike_router_large,power_mw,15.9264
spike_router_large,setup_slack_ns,0.230556
spike_router_large,synth_cells,23082
spike_router_large,timed_endpoints,36865
spike_router_large,wire_length_um,3.47597e+06
spike_router_metal,bench_entries_per_cycle,2
spike_router_metal,bench_latency_cycles,12
spike_router_metal,bench_steady_end_ns,142439
spike_router_metal,bench_steady_start_ns,124980
spike_router_metal,cell_area_um2,782195
spike_router_metal,cells_changed,0
spike_router_metal,core_area_um2,3.20286e+06
spike_router_metal,die_area_um2,3.28147e+06
spike_router_metal,excepted_endpoints,2158
spike_router_metal,exceptions,14
spike_router_metal,hold_slack_ns,0.102249
spike_router_metal,max_delays_ns,48.5
spike_router_metal,period_ns,8.5
spike_router_metal,power_mw,15.3734
spike_router_metal,setup_slack_ns,0.534857
spike_router_metal,synth_cells,22972
spike_router_metal,timed_endpoints,36741
spike_router_metal,wire_length_um,3.31694e+06
