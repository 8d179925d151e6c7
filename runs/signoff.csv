name,figure,value
sjt_lane,bench_credit_latency,5
sjt_lane,bench_cycles,30720
sjt_lane,bench_filter_build_rate,1.9868
sjt_lane,bench_filter_drop_count,0
sjt_lane,bench_filter_probe_rate,1.9998
sjt_lane,bench_filter_rows_dropped,0
sjt_lane,bench_filter_rows_probed,24576
sjt_lane,bench_flush_lost_cycles,33
sjt_lane,bench_flush_span_cycles,179
sjt_lane,bench_merge_rate,0.9927
sjt_lane,bench_partition_rate,1.9996
sjt_lane,bench_steady_from_ns,4522.7
sjt_lane,bench_steady_to_ns,19415.8
sjt_lane,cell_area_um2,6950.85
sjt_lane,core_area_um2,17839.4
sjt_lane,die_area_um2,18421.2
sjt_lane,excepted_endpoints,0
sjt_lane,exceptions,1
sjt_lane,hold_slack_ns,0.006355
sjt_lane,period_ns,0.909
sjt_lane,power_mw,42.6512
sjt_lane,setup_slack_ns,0.008211
sjt_lane,synth_cells,43429
sjt_lane,timed_endpoints,42094
sjt_lane,wire_length_um,354108
sjt_lane_final,bench_credit_latency,5
sjt_lane_final,bench_cycles,30720
sjt_lane_final,bench_filter_build_rate,1.9868
sjt_lane_final,bench_filter_drop_count,12288
sjt_lane_final,bench_filter_probe_rate,1.9885
sjt_lane_final,bench_filter_rows_dropped,12288
sjt_lane_final,bench_filter_rows_probed,24576
sjt_lane_final,bench_flush_lost_cycles,33
sjt_lane_final,bench_flush_span_cycles,179
sjt_lane_final,bench_merge_rate,0.9927
sjt_lane_final,bench_partition_rate,1.9996
sjt_lane_final,bench_steady_from_ns,4522.7
sjt_lane_final,bench_steady_to_ns,19415.8
sjt_lane_final,cell_area_um2,7305.92
sjt_lane_final,core_area_um2,17839.4
sjt_lane_final,die_area_um2,18421.2
sjt_lane_final,excepted_endpoints,0
sjt_lane_final,exceptions,1
sjt_lane_final,hold_slack_ns,0.005943
sjt_lane_final,period_ns,0.909
sjt_lane_final,power_mw,43.8915
sjt_lane_final,setup_slack_ns,0.008702
sjt_lane_final,synth_cells,45375
sjt_lane_final,timed_endpoints,43475
sjt_lane_final,wire_length_um,359139
sjt_tile,bench_credit_latency,5
sjt_tile,bench_cycles,30720
sjt_tile,bench_filter_build_rate,1.9868
sjt_tile,bench_filter_drop_count,0
sjt_tile,bench_filter_probe_rate,1.9998
sjt_tile,bench_filter_rows_dropped,0
sjt_tile,bench_filter_rows_probed,24576
sjt_tile,bench_flush_lost_cycles,33
sjt_tile,bench_flush_span_cycles,179
sjt_tile,bench_merge_rate,0.9927
sjt_tile,bench_partition_rate,1.9996
sjt_tile,bench_steady_from_ns,4522.7
sjt_tile,bench_steady_to_ns,19415.8
sjt_tile,cell_area_um2,6787.72
sjt_tile,core_area_um2,92477.3
sjt_tile,die_area_um2,92599.4
sjt_tile,excepted_endpoints,22944
sjt_tile,exceptions,9
sjt_tile,hold_slack_ns,0.00964
sjt_tile,max_delays_ns,10.909
sjt_tile,period_ns,0.909
sjt_tile,power_mw,195.475
sjt_tile,setup_slack_ns,0.004124
sjt_tile,synth_cells,35348
sjt_tile,timed_endpoints,55965
sjt_tile,wire_length_um,467927
sjt_tile_final,bench_credit_latency,5
sjt_tile_final,bench_cycles,30720
sjt_tile_final,bench_filter_build_rate,1.9868
sjt_tile_final,bench_filter_drop_count,12288
sjt_tile_final,bench_filter_probe_rate,1.9885
sjt_tile_final,bench_filter_rows_dropped,12288
sjt_tile_final,bench_filter_rows_probed,24576
sjt_tile_final,bench_flush_lost_cycles,33
sjt_tile_final,bench_flush_span_cycles,179
sjt_tile_final,bench_merge_rate,0.9927
sjt_tile_final,bench_partition_rate,1.9996
sjt_tile_final,bench_steady_from_ns,4522.7
sjt_tile_final,bench_steady_to_ns,19415.8
sjt_tile_final,cell_area_um2,6815.79
sjt_tile_final,core_area_um2,92477.3
sjt_tile_final,die_area_um2,92599.4
sjt_tile_final,excepted_endpoints,22948
sjt_tile_final,exceptions,9
sjt_tile_final,hold_slack_ns,0.003451
sjt_tile_final,max_delays_ns,10.909
sjt_tile_final,period_ns,0.909
sjt_tile_final,power_mw,200.467
sjt_tile_final,setup_slack_ns,0.004463
sjt_tile_final,synth_cells,35287
sjt_tile_final,timed_endpoints,55987
sjt_tile_final,wire_length_um,461054
