name,figure,value
cobh_rtm,bench_core_words_per_cycle,0.9996
cobh_rtm,bench_idle_end_ns,23205
cobh_rtm,bench_idle_start_ns,21205
cobh_rtm,bench_lane_gbps,31.997
cobh_rtm,bench_latency_ns,36.2
cobh_rtm,bench_latency_refill_above_us,0
cobh_rtm,bench_latency_refill_ns,38.95
cobh_rtm,bench_latency_skew_ns,38.24
cobh_rtm,bench_latency_start_above_us,0
cobh_rtm,bench_latency_start_ns,38.48
cobh_rtm,bench_load_end_ns,7495
cobh_rtm,bench_load_start_ns,3495
cobh_rtm,bench_partner_offset_cycles,-7.6
cobh_rtm,cell_area_um2,1770.45
cobh_rtm,core_area_um2,53218.9
cobh_rtm,die_area_um2,55483.5
cobh_rtm,excepted_endpoints,1096
cobh_rtm,exceptions,17
cobh_rtm,hold_slack_ns,0.009953
cobh_rtm,max_delays_ns,11.8889
cobh_rtm,period_ns,0.888889
cobh_rtm,power_mw,114.681
cobh_rtm,setup_slack_ns,0.07784
cobh_rtm,synth_cells,8410
cobh_rtm,timed_endpoints,11072
cobh_rtm,wire_length_um,136149
cobh_rtm_eco,bench_core_words_per_cycle,1
cobh_rtm_eco,bench_idle_end_ns,23335
cobh_rtm_eco,bench_idle_start_ns,21335
cobh_rtm_eco,bench_lane_gbps,31.98
cobh_rtm_eco,bench_latency_ns,36.46
cobh_rtm_eco,bench_latency_skew_ns,38.31
cobh_rtm_eco,bench_load_end_ns,7515
cobh_rtm_eco,bench_load_start_ns,3515
cobh_rtm_eco,bench_partner_offset_cycles,-6.3
cobh_rtm_eco,cell_area_um2,1469.53
cobh_rtm_eco,core_area_um2,53218.9
cobh_rtm_eco,die_area_um2,55483.5
cobh_rtm_eco,excepted_endpoints,1088
cobh_rtm_eco,exceptions,17
cobh_rtm_eco,hold_slack_ns,0.01029
cobh_rtm_eco,max_delays_ns,11.8889
cobh_rtm_eco,period_ns,0.888889
cobh_rtm_eco,power_mw,114.902
cobh_rtm_eco,setup_slack_ns,0.020666
cobh_rtm_eco,synth_cells,6450
cobh_rtm_eco,timed_endpoints,9198
cobh_rtm_eco,wire_length_um,167111
rtm_lane,bench_core_words_per_cycle,0.9996
rtm_lane,bench_idle_end_ns,23205
rtm_lane,bench_idle_start_ns,21205
rtm_lane,bench_lane_gbps,31.997
rtm_lane,bench_latency_ns,36.2
rtm_lane,bench_latency_refill_above_us,0
rtm_lane,bench_latency_refill_ns,38.95
rtm_lane,bench_latency_skew_ns,38.24
rtm_lane,bench_latency_start_above_us,0
rtm_lane,bench_latency_start_ns,38.48
rtm_lane,bench_load_end_ns,7495
rtm_lane,bench_load_start_ns,3495
rtm_lane,bench_partner_offset_cycles,-7.6
rtm_lane,cell_area_um2,2523.04
rtm_lane,core_area_um2,4057
rtm_lane,die_area_um2,4343.99
rtm_lane,excepted_endpoints,1067
rtm_lane,exceptions,17
rtm_lane,hold_slack_ns,0.010598
rtm_lane,max_delays_ns,11.8889
rtm_lane,period_ns,0.888889
rtm_lane,power_mw,7.9747
rtm_lane,setup_slack_ns,0.079145
rtm_lane,synth_cells,15801
rtm_lane,timed_endpoints,15716
rtm_lane,wire_length_um,70774.2
