name,figure,value
spike_router,bench_entries_per_cycle,2
spike_router,bench_latency_cycles,12
spike_router,bench_steady_end_ns,142439
spike_router,bench_steady_start_ns,124980
spike_router,cell_area_um2,758866
spike_router,core_area_um2,3.20286e+06
spike_router,die_area_um2,3.28147e+06
spike_router,excepted_endpoints,2144
spike_router,exceptions,14
spike_router,hold_slack_ns,0.099881
spike_router,max_delays_ns,48.5
spike_router,period_ns,8.5
spike_router,power_mw,13.7486
spike_router,setup_slack_ns,1.13213
spike_router,synth_cells,22849
spike_router,timed_endpoints,36559
spike_router,wire_length_um,3.24556e+06
spike_router_eco,bench_entries_per_cycle,2
spike_router_eco,bench_latency_cycles,12
spike_router_eco,bench_steady_end_ns,142439
spike_router_eco,bench_steady_start_ns,124980
spike_router_eco,cell_area_um2,760876
spike_router_eco,cells_added_and_moved,200
spike_router_eco,core_area_um2,3.20286e+06
spike_router_eco,die_area_um2,3.28147e+06
spike_router_eco,excepted_endpoints,2156
spike_router_eco,exceptions,14
spike_router_eco,hold_slack_ns,0.099807
spike_router_eco,max_delays_ns,48.5
spike_router_eco,period_ns,8.5
spike_router_eco,power_mw,13.7978
spike_router_eco,setup_slack_ns,0.77341
spike_router_eco,synth_cells,22922
spike_router_eco,timed_endpoints,36595
spike_router_eco,wire_length_um,3.27401e+06
