name,figure,value
reorder_engine,bank_latency_spread_cycles,0
reorder_engine,bench_bank_latency_max_cycles,5
reorder_engine,bench_bank_latency_min_cycles,5
reorder_engine,bench_cycles,6200
reorder_engine,bench_hit_accepted_per_cycle,1
reorder_engine,bench_hit_released_per_cycle,1
reorder_engine,bench_idle_end_ns,5933
reorder_engine,bench_idle_start_ns,2598
reorder_engine,bench_miss_outstanding_max,18
reorder_engine,bench_odd_pairs_1024_one_link_accepted_per_cycle,1
reorder_engine,bench_odd_pairs_1024_one_link_released_per_cycle,1
reorder_engine,bench_odd_pairs_256_one_link_accepted_per_cycle,1
reorder_engine,bench_odd_pairs_256_one_link_released_per_cycle,1
reorder_engine,bench_odd_pairs_64_one_link_accepted_per_cycle,1
reorder_engine,bench_odd_pairs_64_one_link_released_per_cycle,1
reorder_engine,bench_odd_pairs_64_three_links_accepted_per_cycle,1
reorder_engine,bench_odd_pairs_64_three_links_released_per_cycle,1
reorder_engine,bench_odd_pairs_three_links_accepted_per_cycle,1
reorder_engine,bench_odd_pairs_three_links_released_per_cycle,1
reorder_engine,bench_swapped_hit_accepted_per_cycle,1
reorder_engine,bench_swapped_hit_released_per_cycle,1
reorder_engine,bench_workload_end_ns,7832
reorder_engine,bench_workload_start_ns,939
reorder_engine,cell_area_um2,10041.2
reorder_engine,core_area_um2,43334.1
reorder_engine,die_area_um2,45163
reorder_engine,die_aspect,0.8
reorder_engine,excepted_endpoints,324
reorder_engine,exceptions,16
reorder_engine,hold_slack_ns,0.003949
reorder_engine,max_delays_ns,1.111
reorder_engine,period_ns,1.111
reorder_engine,power_mw,93.4086
reorder_engine,setup_slack_ns,0.005348
reorder_engine,synth_cells,62609
reorder_engine,timed_endpoints,48620
reorder_engine,wire_length_um,667857
