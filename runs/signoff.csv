name,figure,value
sjt_lane,bench_credit_latency,5
sjt_lane,bench_cycles,30720
sjt_lane,bench_merge_rate,0.9927
sjt_lane,bench_partition_rate,1.9996
sjt_lane,bench_steady_from_ns,4522.7
sjt_lane,bench_steady_to_ns,19415.8
sjt_lane,cell_area_um2,6949.76
sjt_lane,core_area_um2,17839.4
sjt_lane,die_area_um2,18421.2
sjt_lane,excepted_endpoints,0
sjt_lane,exceptions,1
sjt_lane,hold_slack_ns,0.004503
sjt_lane,period_ns,0.909
sjt_lane,power_mw,42.6009
sjt_lane,setup_slack_ns,0.003068
sjt_lane,synth_cells,43429
sjt_lane,timed_endpoints,42094
sjt_lane,wire_length_um,351919
