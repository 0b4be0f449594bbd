run,level,stage,fifo_depth,instances,cell_area_um2,utilization_pct,wns_core_clk_ps,wns_rx_clk_ps,wns_tx_clk_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,record
lane-depth12,rtm_lane,place,12,13744,1850.2,47.3,178.6,61.5,95.1,0.0,25.1,0.0996,not routed,2.9,lane-fifo-depth-and-outline
lane-depth16,rtm_lane,place,16,14404,2000.7,51.1,167.7,156.3,155.0,0.0,24.7,0.0990,not routed,1.4,lane-fifo-depth-and-outline
lane-depth20,rtm_lane,place,20,15631,2209.1,56.5,150.0,67.9,97.5,0.0,32.5,0.0998,not routed,2.9,lane-fifo-depth-and-outline
lane-depth24,rtm_lane,place,24,16428,2375.3,60.7,160.8,90.0,59.3,0.0,27.8,0.0987,not routed,1.8,lane-fifo-depth-and-outline
lane-1,rtm_lane,place,24,17190,2443.6,58.4,153.6,177.3,114.8,0.0,9.4,0.0991,not routed,2.5,lane-placement
top-1,cobh_rtm,place,24,17344,1459.0,8.5,115.0,372.1,190.5,0.0,18.7,0.0985,not routed,3.9,top-placement
top-2,cobh_rtm,place,24,20187,1748.8,10.0,83.6,190.2,198.2,0.0,55.1,0.0907,not routed,5.9,top-placement
top-3,cobh_rtm,place,24,20263,1747.7,10.0,83.7,86.9,94.7,0.0,55.6,0.0934,not routed,6.2,top-placement
top-4,cobh_rtm,place,24,17542,1467.6,8.4,43.8,71.9,130.3,0.0,19.0,0.0985,not routed,1.3,top-placement
lane-2,rtm_lane,place,24,17297,2451.6,58.6,98.3,78.0,108.8,0.0,-9.4,0.0999,not routed,1.7,lane-and-top-after-bench-fixes
top-5,cobh_rtm,place,24,16364,1309.8,7.5,30.0,225.8,193.8,0.0,18.9,0.0931,not routed,1.7,lane-and-top-after-bench-fixes
lane-3,rtm_lane,place,24,17362,2457.0,58.7,157.9,127.9,83.9,0.0,-7.8,0.0998,not routed,1.4,lane-and-top-after-bench-fixes
top-6,cobh_rtm,place,24,16252,1302.7,7.5,111.9,185.6,208.3,0.0,19.0,0.0968,not routed,1.2,lane-and-top-after-bench-fixes
lane-4,rtm_lane,final,24,17822,2483.9,60.1,174.1,142.3,90.8,0.0,11.0,5 tracks,0,3.1,lane-and-top-routed
top-7,cobh_rtm,cts,24,19441,1655.5,9.5,-105.3,,,-15595.1,-69.2,not routed,not routed,3.2,lane-and-top-routed
top-8,cobh_rtm,route,24,,,,,,,,,,stopped (DRT-0073),,lane-and-top-routed
top-9,cobh_rtm,final,24,,,,86.3,-3.8,109.2,-24.7,10.7,10 tracks,0,,lane-and-top-routed
top-10,cobh_rtm,final,24,,,,90.1,8.8,120.5,0.0,10.2,10 tracks,0,,lane-and-top-routed
lane-7,rtm_lane,final,24,17150,2501.7,62.3,102.9,112.5,148.2,0.0,10.2,1 track,0,1.1,lane-and-top-routed
top-13,cobh_rtm,final,24,,,,62.8,89.4,77.1,0.0,10.6,,0,,lane-and-top-routed
top-14,cobh_rtm,final,24,10880,,,97.0,113.1,75.9,0.0,9.8,1 track,0,8.5,lane-and-top-routed
top-15,cobh_rtm,final,24,10630,,,69.9,101.4,63.3,0.0,10.3,,0,6.8,lane-and-top-routed
lane-8,rtm_lane,final,24,,,,,95.3,,0.0,10.1,,,,closure-latency-and-overflow
lane-9,rtm_lane,final,24,17750,2535.0,63.2,88.4,90.5,87.5,0.0,10.9,,0,0.3,closure-latency-and-overflow
top-16,cobh_rtm,final,24,,,,114.2,102.3,94.4,0.0,9.6,,,2.1,closure-latency-and-overflow
top-17,cobh_rtm,final,24,10943,1255.3,,80.4,94.0,62.4,0.0,10.7,,0,3.0,closure-latency-and-overflow
lane-10,rtm_lane,final,24,17129,2498.3,62.3,150.3,116.6,145.0,0.0,9.9,,0,2.6,skp-peer-and-lane-area
top-18,cobh_rtm,final,24,10641,1245.0,,111.4,80.2,99.7,0.0,10.5,,0,2.3,release-1.0
eco-2,cobh_rtm,eco final,24,,,,2.3,78.6,97.2,0.0,10.8,,0,1.9,eco-layout
trial-13-lane,rtm_lane,final,24,,2546.0,63.0,122.7,99.1,138.9,0.0,10.9,,0,0.7,eco3-trial-layout
trial-13-top,cobh_rtm,final,24,,1689.6,,86.4,104.1,95.7,0.0,9.6,,0,4.5,eco3-trial-layout
signoff-13-lane,rtm_lane,final,24,17124,2509.3,62.5,155.4,172.0,115.7,0.0,9.0,,0,5.4,release-1.3
signoff-13-top,cobh_rtm,final,24,13135,1498.0,,91.4,111.2,109.7,0.0,10.5,,0,8.5,release-1.3
signoff-14-lane,rtm_lane,final,24,17143,2512.3,62.6,135.7,99.1,100.6,0.0,10.2,,0,3.1,release-1.4
signoff-14-top,cobh_rtm,final,24,15615,1792.9,,88.6,101.5,96.8,0.0,10.8,,0,15.3,release-1.4
signoff-15-lane,rtm_lane,final,24,17293,2523.0,62.9,120.2,66.7,65.9,0.0,10.9,,0,1.1,release-1.5
signoff-15-top,cobh_rtm,final,24,15340,1770.4,,62.4,80.3,85.5,0.0,9.8,,0,9.9,release-1.5
