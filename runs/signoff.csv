name,figure,value
sid_lane,bench_cycles,5077
sid_lane,bench_latency_cycles,11
sid_lane,bench_random_steps_per_kcycle,1402
sid_lane,bench_step_latency_cycles,4
sid_lane,bench_steps_per_kcycle,2000
sid_lane,bench_workload_end_ns,5447
sid_lane,bench_workload_start_ns,370
sid_lane,cell_area_um2,3905.89
sid_lane,core_area_um2,11430.1
sid_lane,die_area_um2,11925.9
sid_lane,excepted_endpoints,0
sid_lane,exceptions,3
sid_lane,hold_slack_ns,0.006046
sid_lane,period_ns,1
sid_lane,power_mw,28.4678
sid_lane,setup_slack_ns,0.020105
sid_lane,synth_cells,20749
sid_lane,timed_endpoints,25380
sid_lane,wire_length_um,289330
