name,figure,value
link_cluster,bench_crc_recovery_cycles,443
link_cluster,bench_cycles,14371
link_cluster,bench_one_lane_slots_per_kcycle,937.5
link_cluster,bench_paced_slots_per_kcycle,732.4
link_cluster,bench_pool_slots_peak,19
link_cluster,bench_replay_timeout_cycles,1045
link_cluster,bench_slots_per_kcycle,937.5
link_cluster,bench_switch_latency_cycles,7
link_cluster,bench_workload_from_ns,3071
link_cluster,bench_workload_to_ns,6925
link_cluster,cell_area_um2,8205.61
link_cluster,core_area_um2,363629
link_cluster,die_area_um2,368885
link_cluster,excepted_endpoints,290
link_cluster,exceptions,18
link_cluster,hold_slack_ns,9.5e-05
link_cluster,max_delays_ns,3.941
link_cluster,period_ns,0.941
link_cluster,power_mw,1116.82
link_cluster,setup_slack_ns,0.010353
link_cluster,synth_cells,26783
link_cluster,timed_endpoints,70946
link_cluster,wire_length_um,1.6583e+06
link_port,bench_crc_recovery_cycles,443
link_port,bench_cycles,14371
link_port,bench_one_lane_slots_per_kcycle,937.5
link_port,bench_paced_slots_per_kcycle,732.4
link_port,bench_pool_slots_peak,19
link_port,bench_replay_timeout_cycles,1045
link_port,bench_slots_per_kcycle,937.5
link_port,bench_switch_latency_cycles,7
link_port,bench_workload_from_ns,3071
link_port,bench_workload_to_ns,6925
link_port,cell_area_um2,7472
link_port,core_area_um2,27951.8
link_port,die_area_um2,29470.2
link_port,excepted_endpoints,0
link_port,exceptions,2
link_port,hold_slack_ns,0.009524
link_port,period_ns,0.941
link_port,power_mw,134.09
link_port,setup_slack_ns,0.00318
link_port,synth_cells,47039
link_port,timed_endpoints,33544
link_port,wire_length_um,549331
