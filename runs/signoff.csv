name,figure,value
clos_tile,bench_apb_reset_enable_ns,33.3
clos_tile,bench_cycles,2138
clos_tile,bench_delivered,40960
clos_tile,bench_disable_ns,63.5
clos_tile,bench_grant_turns_max_wait,77
clos_tile,bench_hotspot_max_wait,291
clos_tile,bench_idle_close_ns,160
clos_tile,bench_idle_latency,6
clos_tile,bench_losses,0
clos_tile,bench_ready_ns,88.1
clos_tile,bench_reference_mismatches,0
clos_tile,bench_starve_max_wait,131
clos_tile,bench_status_age_ns,76.6
clos_tile,bench_uniform_throughput,0.708
clos_tile,bench_virus_accept_rate,0.8
clos_tile,bench_workload_end_ns,1597.5
clos_tile,bench_workload_start_ns,265.5
clos_tile,cell_area_um2,5698.67
clos_tile,core_area_um2,10552.7
clos_tile,die_area_um2,11003.4
clos_tile,excepted_endpoints,0
clos_tile,exceptions,2
clos_tile,hold_slack_ns,0.007011
clos_tile,period_ns,0.888
clos_tile,power_mw,15.7771
clos_tile,setup_slack_ns,0.004218
clos_tile,synth_cells,29342
clos_tile,timed_endpoints,32340
clos_tile,wire_length_um,314971
clos_top,bench_apb_reset_enable_ns,33.3
clos_top,bench_cycles,2138
clos_top,bench_delivered,40960
clos_top,bench_disable_ns,63.5
clos_top,bench_grant_turns_max_wait,77
clos_top,bench_hotspot_max_wait,291
clos_top,bench_idle_close_ns,160
clos_top,bench_idle_latency,6
clos_top,bench_losses,0
clos_top,bench_ready_ns,88.1
clos_top,bench_reference_mismatches,0
clos_top,bench_starve_max_wait,131
clos_top,bench_status_age_ns,76.6
clos_top,bench_uniform_throughput,0.708
clos_top,bench_virus_accept_rate,0.8
clos_top,bench_workload_end_ns,1597.5
clos_top,bench_workload_start_ns,265.5
clos_top,cell_area_um2,7486.01
clos_top,core_area_um2,175465
clos_top,die_area_um2,177313
clos_top,excepted_endpoints,536
clos_top,exceptions,16
clos_top,hold_slack_ns,0.007441
clos_top,max_delays_ns,0.888
clos_top,period_ns,0.888
clos_top,power_mw,188.26
clos_top,setup_slack_ns,0.0288
clos_top,synth_cells,12428
clos_top,timed_endpoints,56948
clos_top,wire_length_um,3.07014e+06
