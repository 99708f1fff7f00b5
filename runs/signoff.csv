name,figure,value
sid_engine,bench_cycles,5077
sid_engine,bench_latency_cycles,11
sid_engine,bench_random_steps_per_kcycle,1402
sid_engine,bench_step_latency_cycles,4
sid_engine,bench_steps_per_kcycle,2000
sid_engine,bench_workload_end_ns,5447
sid_engine,bench_workload_start_ns,370
sid_engine,cell_area_um2,6829.04
sid_engine,core_area_um2,214614
sid_engine,die_area_um2,216630
sid_engine,excepted_endpoints,643
sid_engine,exceptions,14
sid_engine,hold_slack_ns,0.008183
sid_engine,max_delays_ns,52.0339
sid_engine,period_ns,1
sid_engine,power_mw,247.395
sid_engine,setup_slack_ns,0.000235
sid_engine,synth_cells,26202
sid_engine,timed_endpoints,39138
sid_engine,wire_length_um,1.55628e+06
sid_lane,bench_cycles,5077
sid_lane,bench_latency_cycles,11
sid_lane,bench_random_steps_per_kcycle,1402
sid_lane,bench_step_latency_cycles,4
sid_lane,bench_steps_per_kcycle,2000
sid_lane,bench_workload_end_ns,5447
sid_lane,bench_workload_start_ns,370
sid_lane,cell_area_um2,3880.57
sid_lane,core_area_um2,11430.1
sid_lane,die_area_um2,11925.9
sid_lane,excepted_endpoints,0
sid_lane,exceptions,3
sid_lane,hold_slack_ns,0.006097
sid_lane,period_ns,1
sid_lane,power_mw,28.4491
sid_lane,setup_slack_ns,0.025451
sid_lane,synth_cells,20749
sid_lane,timed_endpoints,25380
sid_lane,wire_length_um,288031
