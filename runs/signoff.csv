name,figure,value
hadleigh_lsc,bench_backlog_commit_rate,0
hadleigh_lsc,bench_backlog_free_mean,13.9
hadleigh_lsc,bench_backlog_free_min,8
hadleigh_lsc,bench_backlog_freed_gross,3.99
hadleigh_lsc,bench_backlog_freed_net,3.06
hadleigh_lsc,bench_bist_cycles,20488
hadleigh_lsc,bench_capacity_commit_rate,0.0272
hadleigh_lsc,bench_capacity_free_mean,23.5
hadleigh_lsc,bench_capacity_free_min,21
hadleigh_lsc,bench_capacity_freed_gross,2.17
hadleigh_lsc,bench_capacity_freed_net,1.65
hadleigh_lsc,bench_commit_rate,0.5
hadleigh_lsc,bench_lookup_latency,8
hadleigh_lsc,bench_lookup_rate,0.9958
hadleigh_lsc,bench_overload_commit_rate,0.0497
hadleigh_lsc,bench_overload_free_mean,8
hadleigh_lsc,bench_overload_free_min,7
hadleigh_lsc,bench_overload_freed_gross,4
hadleigh_lsc,bench_overload_freed_net,3
hadleigh_lsc,cell_area_um2,9483.04
hadleigh_lsc,core_area_um2,40259.6
hadleigh_lsc,die_area_um2,113627
hadleigh_lsc,excepted_endpoints,0
hadleigh_lsc,exceptions,7
hadleigh_lsc,hold_slack_ns,0.007997
hadleigh_lsc,period_ns,1.111
hadleigh_lsc,power_mw,182.83
hadleigh_lsc,setup_slack_ns,0.066966
hadleigh_lsc,synth_cells,40769
hadleigh_lsc,timed_endpoints,96959
hadleigh_lsc,wire_length_um,563242
lsc_index_slice,bench_bist_cycles,20488
lsc_index_slice,bench_commit_rate,0.5
lsc_index_slice,bench_lookup_latency,8
lsc_index_slice,bench_lookup_rate,0.9958
lsc_index_slice,cell_area_um2,3661.62
lsc_index_slice,core_area_um2,10771.9
lsc_index_slice,die_area_um2,17341.8
lsc_index_slice,excepted_endpoints,0
lsc_index_slice,exceptions,8
lsc_index_slice,hold_slack_ns,0.012383
lsc_index_slice,period_ns,1.111
lsc_index_slice,power_mw,36.1279
lsc_index_slice,setup_slack_ns,0.081962
lsc_index_slice,synth_cells,15679
lsc_index_slice,timed_endpoints,39498
lsc_index_slice,wire_length_um,161647
