name,figure,value
tag_engine,bench_hit_latency_cycles,4
tag_engine,bench_hit_requests_per_cycle,1
tag_engine,bench_window_requests_per_cycle,0.056
tag_engine,bench_workload_end_ns,11957.5
tag_engine,bench_workload_start_ns,3957.5
tag_engine,cell_area_um2,12124.4
tag_engine,core_area_um2,40244.9
tag_engine,die_area_um2,42034.1
tag_engine,excepted_endpoints,308
tag_engine,exceptions,16
tag_engine,hold_slack_ns,0.00757
tag_engine,max_delays_ns,1
tag_engine,period_ns,1
tag_engine,power_mw,64.7722
tag_engine,setup_slack_ns,-0.02323
tag_engine,synth_cells,60580
tag_engine,timed_endpoints,64990
tag_engine,wire_length_um,844316
