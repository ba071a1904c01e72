name,figure,value
spike_router,bench_entries_per_cycle,2
spike_router,bench_latency_cycles,12
spike_router,bench_steady_end_ns,142439
spike_router,bench_steady_start_ns,124980
spike_router,cell_area_um2,768302
spike_router,core_area_um2,3.20286e+06
spike_router,die_area_um2,3.28147e+06
spike_router,excepted_endpoints,2144
spike_router,exceptions,14
spike_router,hold_slack_ns,0.106589
spike_router,max_delays_ns,48.5
spike_router,period_ns,8.5
spike_router,power_mw,13.8318
spike_router,setup_slack_ns,1.00448
spike_router,synth_cells,22849
spike_router,timed_endpoints,36325
spike_router,wire_length_um,3.2273e+06
