name,figure,value
wdu,bench_close_latency_cycles,13
wdu,bench_cycles,7105
wdu,bench_lane_quads_per_cycle,2
wdu,bench_quads_per_cycle,2
wdu,cell_area_um2,5870.59
wdu,core_area_um2,17758.4
wdu,die_area_um2,18999.5
wdu,excepted_endpoints,268
wdu,exceptions,41
wdu,hold_slack_ns,0.007303
wdu,max_delays_ns,1.176
wdu,period_ns,1.176
wdu,power_mw,31.7405
wdu,setup_slack_ns,0.152612
wdu,synth_cells,27156
wdu,timed_endpoints,46918
wdu,wire_length_um,351858
wdu_1ghz,bench_close_latency_cycles,13
wdu_1ghz,bench_cycles,7139
wdu_1ghz,bench_lane_quads_per_cycle,2
wdu_1ghz,bench_quads_per_cycle,2
wdu_1ghz,cell_area_um2,5706.01
wdu_1ghz,core_area_um2,16023.4
wdu_1ghz,die_area_um2,17224.8
wdu_1ghz,excepted_endpoints,268
wdu_1ghz,exceptions,41
wdu_1ghz,hold_slack_ns,0.009148
wdu_1ghz,max_delays_ns,1
wdu_1ghz,period_ns,1
wdu_1ghz,power_mw,33.9472
wdu_1ghz,setup_slack_ns,0.057429
wdu_1ghz,synth_cells,27078
wdu_1ghz,timed_endpoints,46918
wdu_1ghz,wire_length_um,340137
wdu_1ghz_eco_mode3,bench_close_latency_cycles,13
wdu_1ghz_eco_mode3,bench_cycles,7139
wdu_1ghz_eco_mode3,bench_lane_quads_per_cycle,2
wdu_1ghz_eco_mode3,bench_quads_per_cycle,2
wdu_1ghz_eco_mode3,cell_area_um2,5706.01
wdu_1ghz_eco_mode3,core_area_um2,16023.4
wdu_1ghz_eco_mode3,die_area_um2,17224.8
wdu_1ghz_eco_mode3,excepted_endpoints,268
wdu_1ghz_eco_mode3,exceptions,41
wdu_1ghz_eco_mode3,hold_slack_ns,0.009148
wdu_1ghz_eco_mode3,max_delays_ns,1
wdu_1ghz_eco_mode3,period_ns,1
wdu_1ghz_eco_mode3,power_mw,33.9473
wdu_1ghz_eco_mode3,setup_slack_ns,0.057414
wdu_1ghz_eco_mode3,synth_cells,27073
wdu_1ghz_eco_mode3,timed_endpoints,46918
wdu_1ghz_eco_mode3,wire_length_um,340183
wdu_compact,bench_close_latency_cycles,13
wdu_compact,bench_cycles,7105
wdu_compact,bench_lane_quads_per_cycle,2
wdu_compact,bench_quads_per_cycle,2
wdu_compact,cell_area_um2,4369.93
wdu_compact,core_area_um2,14696.6
wdu_compact,die_area_um2,15867.7
wdu_compact,excepted_endpoints,268
wdu_compact,exceptions,41
wdu_compact,hold_slack_ns,0.009915
wdu_compact,max_delays_ns,1.176
wdu_compact,period_ns,1.176
wdu_compact,power_mw,27.0134
wdu_compact,setup_slack_ns,0.215662
wdu_compact,synth_cells,19594
wdu_compact,timed_endpoints,37812
wdu_compact,wire_length_um,304978
wdu_revb,bench_close_latency_cycles,13
wdu_revb,bench_cycles,7105
wdu_revb,bench_lane_quads_per_cycle,2
wdu_revb,bench_quads_per_cycle,2
wdu_revb,cell_area_um2,6011.68
wdu_revb,core_area_um2,16023.4
wdu_revb,die_area_um2,17224.8
wdu_revb,excepted_endpoints,268
wdu_revb,exceptions,41
wdu_revb,hold_slack_ns,0.008466
wdu_revb,max_delays_ns,1.176
wdu_revb,period_ns,1.176
wdu_revb,power_mw,32.1686
wdu_revb,setup_slack_ns,0.171312
wdu_revb,synth_cells,27156
wdu_revb,timed_endpoints,46918
wdu_revb,wire_length_um,347707
wdu_revb_eco_mode3,bench_close_latency_cycles,13
wdu_revb_eco_mode3,bench_cycles,7105
wdu_revb_eco_mode3,bench_lane_quads_per_cycle,2
wdu_revb_eco_mode3,bench_quads_per_cycle,2
wdu_revb_eco_mode3,cell_area_um2,6011.68
wdu_revb_eco_mode3,core_area_um2,16023.4
wdu_revb_eco_mode3,die_area_um2,17224.8
wdu_revb_eco_mode3,excepted_endpoints,268
wdu_revb_eco_mode3,exceptions,41
wdu_revb_eco_mode3,hold_slack_ns,0.008466
wdu_revb_eco_mode3,max_delays_ns,1.176
wdu_revb_eco_mode3,period_ns,1.176
wdu_revb_eco_mode3,power_mw,32.1687
wdu_revb_eco_mode3,setup_slack_ns,0.171209
wdu_revb_eco_mode3,synth_cells,27194
wdu_revb_eco_mode3,timed_endpoints,46918
wdu_revb_eco_mode3,wire_length_um,347740
wdu_revb_eco_trial,bench_close_latency_cycles,13
wdu_revb_eco_trial,bench_cycles,7105
wdu_revb_eco_trial,bench_lane_quads_per_cycle,2
wdu_revb_eco_trial,bench_quads_per_cycle,2
wdu_revb_eco_trial,cell_area_um2,6011.68
wdu_revb_eco_trial,core_area_um2,16023.4
wdu_revb_eco_trial,die_area_um2,17224.8
wdu_revb_eco_trial,excepted_endpoints,268
wdu_revb_eco_trial,exceptions,41
wdu_revb_eco_trial,hold_slack_ns,0.008466
wdu_revb_eco_trial,max_delays_ns,1.176
wdu_revb_eco_trial,period_ns,1.176
wdu_revb_eco_trial,power_mw,32.1688
wdu_revb_eco_trial,setup_slack_ns,0.173539
wdu_revb_eco_trial,synth_cells,27156
wdu_revb_eco_trial,timed_endpoints,46918
wdu_revb_eco_trial,wire_length_um,347726
wdu_rf64,bench_close_latency_cycles,13
wdu_rf64,bench_cycles,7105
wdu_rf64,bench_lane_quads_per_cycle,2
wdu_rf64,bench_quads_per_cycle,2
wdu_rf64,cell_area_um2,4506.91
wdu_rf64,core_area_um2,18983.2
wdu_rf64,die_area_um2,20252.2
wdu_rf64,excepted_endpoints,268
wdu_rf64,exceptions,41
wdu_rf64,hold_slack_ns,0.010633
wdu_rf64,max_delays_ns,1.176
wdu_rf64,period_ns,1.176
wdu_rf64,power_mw,43.5657
wdu_rf64,setup_slack_ns,0.166395
wdu_rf64,synth_cells,19575
wdu_rf64,timed_endpoints,39318
wdu_rf64,wire_length_um,360333
wdu_square,bench_close_latency_cycles,13
wdu_square,bench_cycles,7105
wdu_square,bench_lane_quads_per_cycle,2
wdu_square,bench_quads_per_cycle,2
wdu_square,cell_area_um2,4392.71
wdu_square,core_area_um2,14762.2
wdu_square,die_area_um2,15830.7
wdu_square,excepted_endpoints,268
wdu_square,exceptions,41
wdu_square,hold_slack_ns,0.011605
wdu_square,max_delays_ns,1.176
wdu_square,period_ns,1.176
wdu_square,power_mw,26.4186
wdu_square,setup_slack_ns,0.219303
wdu_square,synth_cells,19594
wdu_square,timed_endpoints,37812
wdu_square,wire_length_um,265333
