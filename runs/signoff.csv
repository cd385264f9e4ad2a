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
fdu,cell_area_um2,10403.7
fdu,core_area_um2,52870.9
fdu,die_area_um2,53941
fdu,excepted_endpoints,1444
fdu,exceptions,12
fdu,hold_slack_ns,0.0087
fdu,max_delays_ns,10.909
fdu,period_ns,0.909
fdu,power_mw,106.879
fdu,setup_slack_ns,0.0366
fdu,synth_cells,52726
fdu,timed_endpoints,55701
fdu,wire_length_um,636004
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
fdu_1200,cell_area_um2,10461
fdu_1200,core_area_um2,52870.9
fdu_1200,die_area_um2,53941
fdu_1200,excepted_endpoints,1444
fdu_1200,exceptions,12
fdu_1200,hold_slack_ns,0.008939
fdu_1200,max_delays_ns,10.833
fdu_1200,period_ns,0.833
fdu_1200,power_mw,117.432
fdu_1200,setup_slack_ns,0.02863
fdu_1200,synth_cells,52860
fdu_1200,timed_endpoints,55701
fdu_1200,wire_length_um,633781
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
fdu_1200_reduced,cell_area_um2,10577.1
fdu_1200_reduced,core_area_um2,46155.8
fdu_1200_reduced,die_area_um2,47133.8
fdu_1200_reduced,excepted_endpoints,1444
fdu_1200_reduced,exceptions,12
fdu_1200_reduced,hold_slack_ns,0.008672
fdu_1200_reduced,max_delays_ns,10.833
fdu_1200_reduced,period_ns,0.833
fdu_1200_reduced,power_mw,117.546
fdu_1200_reduced,setup_slack_ns,0.025564
fdu_1200_reduced,synth_cells,56787
fdu_1200_reduced,timed_endpoints,55701
fdu_1200_reduced,wire_length_um,691306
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
fdu_reduced,cell_area_um2,10516.9
fdu_reduced,core_area_um2,46155.8
fdu_reduced,die_area_um2,47133.8
fdu_reduced,excepted_endpoints,1444
fdu_reduced,exceptions,12
fdu_reduced,hold_slack_ns,0.008981
fdu_reduced,max_delays_ns,10.909
fdu_reduced,period_ns,0.909
fdu_reduced,power_mw,107.323
fdu_reduced,setup_slack_ns,0.060781
fdu_reduced,synth_cells,56637
fdu_reduced,timed_endpoints,55701
fdu_reduced,wire_length_um,684106
