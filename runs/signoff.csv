name,figure,value
cobh_rtm,bench_core_words_per_cycle,1
cobh_rtm,bench_idle_end_ns,23335
cobh_rtm,bench_idle_start_ns,21335
cobh_rtm,bench_lane_gbps,31.972
cobh_rtm,bench_latency_ns,36.53
cobh_rtm,bench_latency_skew_ns,38.31
cobh_rtm,bench_load_end_ns,7515
cobh_rtm,bench_load_start_ns,3515
cobh_rtm,cell_area_um2,1245.04
cobh_rtm,core_area_um2,53218.9
cobh_rtm,die_area_um2,55483.5
cobh_rtm,excepted_endpoints,1083
cobh_rtm,exceptions,17
cobh_rtm,hold_slack_ns,0.00984
cobh_rtm,max_delays_ns,11.8889
cobh_rtm,period_ns,0.888889
cobh_rtm,power_mw,113.664
cobh_rtm,setup_slack_ns,0.081268
cobh_rtm,synth_cells,5603
cobh_rtm,timed_endpoints,8834
cobh_rtm,wire_length_um,96905.5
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
rtm_lane,bench_core_words_per_cycle,1
rtm_lane,bench_idle_end_ns,23335
rtm_lane,bench_idle_start_ns,21335
rtm_lane,bench_lane_gbps,31.972
rtm_lane,bench_latency_ns,36.53
rtm_lane,bench_latency_skew_ns,38.31
rtm_lane,bench_load_end_ns,7515
rtm_lane,bench_load_start_ns,3515
rtm_lane,cell_area_um2,2498.3
rtm_lane,core_area_um2,4057
rtm_lane,die_area_um2,4343.99
rtm_lane,excepted_endpoints,1063
rtm_lane,exceptions,17
rtm_lane,hold_slack_ns,0.009904
rtm_lane,max_delays_ns,11.8889
rtm_lane,period_ns,0.888889
rtm_lane,power_mw,7.98794
rtm_lane,setup_slack_ns,0.126971
rtm_lane,synth_cells,15774
rtm_lane,timed_endpoints,15424
rtm_lane,wire_length_um,69179.8
