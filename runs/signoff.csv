name,figure,value
hadleigh_lsc,bench_backlog_commit_rate,0
hadleigh_lsc,bench_backlog_free_mean,14.6
hadleigh_lsc,bench_backlog_free_min,8
hadleigh_lsc,bench_backlog_freed_gross,3.99
hadleigh_lsc,bench_backlog_freed_net,2.98
hadleigh_lsc,bench_bist_cycles,20488
hadleigh_lsc,bench_capacity_commit_rate,0.0272
hadleigh_lsc,bench_capacity_free_mean,23.5
hadleigh_lsc,bench_capacity_free_min,21
hadleigh_lsc,bench_capacity_freed_gross,2.17
hadleigh_lsc,bench_capacity_freed_net,1.65
hadleigh_lsc,bench_commit_rate,0.5002
hadleigh_lsc,bench_lookup_latency,8
hadleigh_lsc,bench_lookup_rate,0.9962
hadleigh_lsc,bench_overload_commit_rate,0.0466
hadleigh_lsc,bench_overload_free_mean,7.9
hadleigh_lsc,bench_overload_free_min,7
hadleigh_lsc,bench_overload_freed_gross,3.75
hadleigh_lsc,bench_overload_freed_net,2.8
hadleigh_lsc,cell_area_um2,9837.56
hadleigh_lsc,core_area_um2,40585.2
hadleigh_lsc,die_area_um2,114546
hadleigh_lsc,excepted_endpoints,0
hadleigh_lsc,exceptions,7
hadleigh_lsc,hold_slack_ns,0.011646
hadleigh_lsc,period_ns,1.111
hadleigh_lsc,power_mw,287.292
hadleigh_lsc,setup_slack_ns,0.067251
hadleigh_lsc,synth_cells,51329
hadleigh_lsc,timed_endpoints,96916
hadleigh_lsc,wire_length_um,564640
lsc_index_slice,bench_bist_cycles,20488
lsc_index_slice,bench_commit_rate,0.5002
lsc_index_slice,bench_lookup_latency,8
lsc_index_slice,bench_lookup_rate,0.9962
lsc_index_slice,cell_area_um2,3875.48
lsc_index_slice,core_area_um2,10926.6
lsc_index_slice,die_area_um2,17498.4
lsc_index_slice,excepted_endpoints,0
lsc_index_slice,exceptions,8
lsc_index_slice,hold_slack_ns,0.009502
lsc_index_slice,period_ns,1.111
lsc_index_slice,power_mw,58.4426
lsc_index_slice,setup_slack_ns,0.115685
lsc_index_slice,synth_cells,20398
lsc_index_slice,timed_endpoints,40962
lsc_index_slice,wire_length_um,181006
