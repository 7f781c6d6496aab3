name,figure,value
l1d,bench_load_hit_gbps,108.81
l1d,bench_load_hit_latency_cycles,4
l1d,bench_store_cycles_per_line,3
l1d,bench_workload_mixed_end_ns,24022
l1d,bench_workload_mixed_start_ns,4941
l1d,cell_area_um2,8054.31
l1d,core_area_um2,36148.1
l1d,die_area_um2,37184.9
l1d,excepted_endpoints,172
l1d,exceptions,13
l1d,hold_slack_ns,0.009479
l1d,max_delays_ns,1.1764
l1d,period_ns,1.1764
l1d,power_mw,44.2892
l1d,setup_slack_ns,0.017475
l1d,synth_cells,40471
l1d,timed_endpoints,63477
l1d,wire_length_um,767450
l1d_eco1,bench_load_hit_gbps,108.81
l1d_eco1,bench_load_hit_latency_cycles,4
l1d_eco1,bench_store_cycles_per_line,3
l1d_eco1,bench_workload_mixed_end_ns,24022
l1d_eco1,bench_workload_mixed_start_ns,4941
l1d_eco1,cell_area_um2,8581.63
l1d_eco1,core_area_um2,36148.1
l1d_eco1,die_area_um2,37184.9
l1d_eco1,excepted_endpoints,172
l1d_eco1,exceptions,13
l1d_eco1,hold_slack_ns,0.008743
l1d_eco1,max_delays_ns,1.1764
l1d_eco1,period_ns,1.1764
l1d_eco1,power_mw,46.5582
l1d_eco1,setup_slack_ns,0.025235
l1d_eco1,synth_cells,42159
l1d_eco1,timed_endpoints,64226
l1d_eco1,wire_length_um,852361
l1d_eco2,bench_load_hit_gbps,108.81
l1d_eco2,bench_load_hit_latency_cycles,4
l1d_eco2,bench_store_cycles_per_line,3
l1d_eco2,bench_workload_mixed_end_ns,24022
l1d_eco2,bench_workload_mixed_start_ns,4941
l1d_eco2,cell_area_um2,8404.22
l1d_eco2,core_area_um2,36148.1
l1d_eco2,die_area_um2,37184.9
l1d_eco2,excepted_endpoints,172
l1d_eco2,exceptions,13
l1d_eco2,hold_slack_ns,0.009165
l1d_eco2,max_delays_ns,1.1764
l1d_eco2,period_ns,1.1764
l1d_eco2,power_mw,46.1963
l1d_eco2,setup_slack_ns,0.020953
l1d_eco2,synth_cells,41209
l1d_eco2,timed_endpoints,64130
l1d_eco2,wire_length_um,809800
