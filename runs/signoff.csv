name,figure,value
fdu,bench_burst_latency_cycles,14
fdu,bench_burst_over_10_cycles,690
fdu,bench_burst_random_latency_cycles,10
fdu,bench_cycles,15853
fdu,bench_latency_cycles,8
fdu,bench_lookups_per_kcycle,950
fdu,bench_peak_lookups_per_kcycle,1000
fdu,bench_rebuild_cycles,34484
fdu,bench_traffic_end_ns,13789
fdu,bench_traffic_start_ns,4801
fdu,cell_area_um2,10471.6
fdu,core_area_um2,52870.9
fdu,die_area_um2,53941
fdu,excepted_endpoints,1482
fdu,exceptions,12
fdu,hold_slack_ns,0.009435
fdu,max_delays_ns,10.909
fdu,period_ns,0.909
fdu,power_mw,106.942
fdu,setup_slack_ns,0.044122
fdu,synth_cells,53053
fdu,timed_endpoints,55773
fdu,wire_length_um,631458
fdu_1200,bench_burst_latency_cycles,14
fdu_1200,bench_burst_over_10_cycles,690
fdu_1200,bench_burst_random_latency_cycles,10
fdu_1200,bench_cycles,15852
fdu_1200,bench_latency_cycles,8
fdu_1200,bench_lookups_per_kcycle,950
fdu_1200,bench_peak_lookups_per_kcycle,1000
fdu_1200,bench_rebuild_cycles,34484
fdu_1200,bench_traffic_end_ns,12635
fdu_1200,bench_traffic_start_ns,4400
fdu_1200,cell_area_um2,10488.6
fdu_1200,core_area_um2,52870.9
fdu_1200,die_area_um2,53941
fdu_1200,excepted_endpoints,1482
fdu_1200,exceptions,12
fdu_1200,hold_slack_ns,0.006567
fdu_1200,max_delays_ns,10.833
fdu_1200,period_ns,0.833
fdu_1200,power_mw,117.339
fdu_1200,setup_slack_ns,0.032096
fdu_1200,synth_cells,53147
fdu_1200,timed_endpoints,55773
fdu_1200,wire_length_um,643565
fdu_1200_reduced,bench_burst_latency_cycles,14
fdu_1200_reduced,bench_burst_over_10_cycles,690
fdu_1200_reduced,bench_burst_random_latency_cycles,10
fdu_1200_reduced,bench_cycles,15852
fdu_1200_reduced,bench_latency_cycles,8
fdu_1200_reduced,bench_lookups_per_kcycle,950
fdu_1200_reduced,bench_peak_lookups_per_kcycle,1000
fdu_1200_reduced,bench_rebuild_cycles,34484
fdu_1200_reduced,bench_traffic_end_ns,12635
fdu_1200_reduced,bench_traffic_start_ns,4400
fdu_1200_reduced,cell_area_um2,10576.1
fdu_1200_reduced,core_area_um2,46155.8
fdu_1200_reduced,die_area_um2,47133.8
fdu_1200_reduced,excepted_endpoints,1482
fdu_1200_reduced,exceptions,12
fdu_1200_reduced,hold_slack_ns,0.009164
fdu_1200_reduced,max_delays_ns,10.833
fdu_1200_reduced,period_ns,0.833
fdu_1200_reduced,power_mw,117.557
fdu_1200_reduced,setup_slack_ns,0.04306
fdu_1200_reduced,synth_cells,57001
fdu_1200_reduced,timed_endpoints,55773
fdu_1200_reduced,wire_length_um,694401
fdu_reduced,bench_burst_latency_cycles,14
fdu_reduced,bench_burst_over_10_cycles,690
fdu_reduced,bench_burst_random_latency_cycles,10
fdu_reduced,bench_cycles,15853
fdu_reduced,bench_latency_cycles,8
fdu_reduced,bench_lookups_per_kcycle,950
fdu_reduced,bench_peak_lookups_per_kcycle,1000
fdu_reduced,bench_rebuild_cycles,34484
fdu_reduced,bench_traffic_end_ns,13789
fdu_reduced,bench_traffic_start_ns,4801
fdu_reduced,cell_area_um2,10563.2
fdu_reduced,core_area_um2,46155.8
fdu_reduced,die_area_um2,47133.8
fdu_reduced,excepted_endpoints,1482
fdu_reduced,exceptions,12
fdu_reduced,hold_slack_ns,0.008758
fdu_reduced,max_delays_ns,10.909
fdu_reduced,period_ns,0.909
fdu_reduced,power_mw,107.012
fdu_reduced,setup_slack_ns,0.038881
fdu_reduced,synth_cells,56922
fdu_reduced,timed_endpoints,55773
fdu_reduced,wire_length_um,682643
