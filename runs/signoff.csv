name,figure,value
fdu,bench_cycles,15853
fdu,bench_latency_cycles,8
fdu,bench_lookups_per_kcycle,950
fdu,bench_peak_lookups_per_kcycle,1000
fdu,bench_rebuild_cycles,34484
fdu,bench_traffic_end_ns,13789
fdu,bench_traffic_start_ns,4801
fdu,cell_area_um2,10377.6
fdu,core_area_um2,52870.9
fdu,die_area_um2,53941
fdu,excepted_endpoints,860
fdu,exceptions,12
fdu,hold_slack_ns,0.009156
fdu,max_delays_ns,10.909
fdu,period_ns,0.909
fdu,power_mw,106.945
fdu,setup_slack_ns,0.058936
fdu,synth_cells,52118
fdu,timed_endpoints,55249
fdu,wire_length_um,632963
fdu_1200,bench_cycles,15852
fdu_1200,bench_latency_cycles,8
fdu_1200,bench_lookups_per_kcycle,950
fdu_1200,bench_peak_lookups_per_kcycle,1000
fdu_1200,bench_rebuild_cycles,34484
fdu_1200,bench_traffic_end_ns,12635
fdu_1200,bench_traffic_start_ns,4400
fdu_1200,cell_area_um2,10370.7
fdu_1200,core_area_um2,52870.9
fdu_1200,die_area_um2,53941
fdu_1200,excepted_endpoints,860
fdu_1200,exceptions,12
fdu_1200,hold_slack_ns,0.00844
fdu_1200,max_delays_ns,10.833
fdu_1200,period_ns,0.833
fdu_1200,power_mw,116.902
fdu_1200,setup_slack_ns,0.025387
fdu_1200,synth_cells,52272
fdu_1200,timed_endpoints,55249
fdu_1200,wire_length_um,633599
fdu_1200_reduced,bench_cycles,15852
fdu_1200_reduced,bench_latency_cycles,8
fdu_1200_reduced,bench_lookups_per_kcycle,950
fdu_1200_reduced,bench_peak_lookups_per_kcycle,1000
fdu_1200_reduced,bench_rebuild_cycles,34484
fdu_1200_reduced,bench_traffic_end_ns,12635
fdu_1200_reduced,bench_traffic_start_ns,4400
fdu_1200_reduced,cell_area_um2,10503.8
fdu_1200_reduced,core_area_um2,46155.8
fdu_1200_reduced,die_area_um2,47133.8
fdu_1200_reduced,excepted_endpoints,860
fdu_1200_reduced,exceptions,12
fdu_1200_reduced,hold_slack_ns,0.009017
fdu_1200_reduced,max_delays_ns,10.833
fdu_1200_reduced,period_ns,0.833
fdu_1200_reduced,power_mw,116.935
fdu_1200_reduced,setup_slack_ns,0.02216
fdu_1200_reduced,synth_cells,56160
fdu_1200_reduced,timed_endpoints,55249
fdu_1200_reduced,wire_length_um,682035
fdu_reduced,bench_cycles,15853
fdu_reduced,bench_latency_cycles,8
fdu_reduced,bench_lookups_per_kcycle,950
fdu_reduced,bench_peak_lookups_per_kcycle,1000
fdu_reduced,bench_rebuild_cycles,34484
fdu_reduced,bench_traffic_end_ns,13789
fdu_reduced,bench_traffic_start_ns,4801
fdu_reduced,cell_area_um2,10452.3
fdu_reduced,core_area_um2,46155.8
fdu_reduced,die_area_um2,47133.8
fdu_reduced,excepted_endpoints,860
fdu_reduced,exceptions,12
fdu_reduced,hold_slack_ns,0.008406
fdu_reduced,max_delays_ns,10.909
fdu_reduced,period_ns,0.909
fdu_reduced,power_mw,106.857
fdu_reduced,setup_slack_ns,0.026615
fdu_reduced,synth_cells,52118
fdu_reduced,timed_endpoints,55249
fdu_reduced,wire_length_um,684122
