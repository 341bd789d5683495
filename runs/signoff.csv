name,figure,value
tag_engine,bench_hit_latency_cycles,4
tag_engine,bench_hit_requests_per_cycle,1
tag_engine,bench_window_requests_per_cycle,0.052
tag_engine,bench_workload_end_ns,11947.5
tag_engine,bench_workload_start_ns,3947.5
tag_engine,cell_area_um2,12278.4
tag_engine,core_area_um2,40382.1
tag_engine,die_area_um2,42174.4
tag_engine,excepted_endpoints,316
tag_engine,exceptions,16
tag_engine,hold_slack_ns,-0.01293
tag_engine,max_delays_ns,1
tag_engine,period_ns,1
tag_engine,power_mw,65.4031
tag_engine,setup_slack_ns,-0.106597
tag_engine,synth_cells,61071
tag_engine,timed_endpoints,65102
tag_engine,wire_length_um,874923
