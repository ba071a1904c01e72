name,figure,value
spike_router,bench_entries_per_cycle,2
spike_router,bench_latency_cycles,12
spike_router,bench_steady_end_ns,119242
spike_router,bench_steady_start_ns,101783
spike_router,cell_area_um2,771271
spike_router,core_area_um2,3.20286e+06
spike_router,die_area_um2,3.28147e+06
spike_router,excepted_endpoints,2112
spike_router,exceptions,14
spike_router,hold_slack_ns,0.094161
spike_router,max_delays_ns,48.5
spike_router,period_ns,8.5
spike_router,power_mw,15.8097
spike_router,setup_slack_ns,0.721982
spike_router,synth_cells,23287
spike_router,timed_endpoints,36720
spike_router,wire_length_um,3.32044e+06
spike_router_compact,bench_entries_per_cycle,2
spike_router_compact,bench_latency_cycles,12
spike_router_compact,bench_steady_end_ns,119242
spike_router_compact,bench_steady_start_ns,101783
spike_router_compact,cell_area_um2,779972
spike_router_compact,core_area_um2,2.55432e+06
spike_router_compact,die_area_um2,2.62458e+06
spike_router_compact,excepted_endpoints,2126
spike_router_compact,exceptions,14
spike_router_compact,hold_slack_ns,0.072047
spike_router_compact,max_delays_ns,48.5
spike_router_compact,period_ns,8.5
spike_router_compact,power_mw,15.4271
spike_router_compact,setup_slack_ns,0.770934
spike_router_compact,synth_cells,22992
spike_router_compact,timed_endpoints,36858
spike_router_compact,wire_length_um,2.97649e+06
spike_router_eco,bench_entries_per_cycle,2
spike_router_eco,bench_latency_cycles,12
spike_router_eco,bench_steady_end_ns,119242
spike_router_eco,bench_steady_start_ns,101783
spike_router_eco,cell_area_um2,774217
spike_router_eco,cells_added_and_moved,236
spike_router_eco,core_area_um2,3.20286e+06
spike_router_eco,die_area_um2,3.28147e+06
spike_router_eco,excepted_endpoints,2124
spike_router_eco,exceptions,14
spike_router_eco,hold_slack_ns,0.09426
spike_router_eco,max_delays_ns,48.5
spike_router_eco,period_ns,8.5
spike_router_eco,power_mw,15.8805
spike_router_eco,setup_slack_ns,0.709257
spike_router_eco,synth_cells,22903
spike_router_eco,timed_endpoints,36788
spike_router_eco,wire_length_um,3.36116e+06
spike_router_fast,bench_entries_per_cycle,2
spike_router_fast,bench_latency_cycles,12
spike_router_fast,bench_steady_end_ns,117116
spike_router_fast,bench_steady_start_ns,101711
spike_router_fast,cell_area_um2,788723
spike_router_fast,core_area_um2,3.20286e+06
spike_router_fast,die_area_um2,3.28147e+06
spike_router_fast,excepted_endpoints,2126
spike_router_fast,exceptions,14
spike_router_fast,hold_slack_ns,0.096151
spike_router_fast,max_delays_ns,47.5
spike_router_fast,period_ns,7.5
spike_router_fast,power_mw,17.5157
spike_router_fast,setup_slack_ns,0.311275
spike_router_fast,synth_cells,22976
spike_router_fast,timed_endpoints,36750
spike_router_fast,wire_length_um,3.45994e+06
spike_router_large,bench_entries_per_cycle,2
spike_router_large,bench_latency_cycles,12
spike_router_large,bench_steady_end_ns,119166
spike_router_large,bench_steady_start_ns,101783
spike_router_large,cell_area_um2,777481
spike_router_large,core_area_um2,4.62589e+06
spike_router_large,die_area_um2,4.72026e+06
spike_router_large,excepted_endpoints,2126
spike_router_large,exceptions,14
spike_router_large,hold_slack_ns,0.057255
spike_router_large,max_delays_ns,48.5
spike_router_large,period_ns,8.5
spike_router_large,power_mw,16.3215
spike_router_large,setup_slack_ns,0.379432
spike_router_large,synth_cells,23094
spike_router_large,timed_endpoints,36878
spike_router_large,wire_length_um,3.4356e+06
spike_router_metal,bench_entries_per_cycle,2
spike_router_metal,bench_latency_cycles,12
spike_router_metal,bench_steady_end_ns,119242
spike_router_metal,bench_steady_start_ns,101783
spike_router_metal,cell_area_um2,774217
spike_router_metal,cells_changed,0
spike_router_metal,core_area_um2,3.20286e+06
spike_router_metal,die_area_um2,3.28147e+06
spike_router_metal,excepted_endpoints,2126
spike_router_metal,exceptions,14
spike_router_metal,hold_slack_ns,0.094283
spike_router_metal,max_delays_ns,48.5
spike_router_metal,period_ns,8.5
spike_router_metal,power_mw,15.8812
spike_router_metal,setup_slack_ns,0.709225
spike_router_metal,synth_cells,22992
spike_router_metal,timed_endpoints,36792
spike_router_metal,wire_length_um,3.36373e+06
