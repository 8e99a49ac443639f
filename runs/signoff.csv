name,figure,value
scdma_chan,bench_despread_cycles,21888
scdma_chan,bench_frame_latency_cycles,22167
scdma_chan,bench_lanes,12
scdma_chan,cell_area_um2,4694.67
scdma_chan,core_area_um2,13237
scdma_chan,die_area_um2,14264.8
scdma_chan,excepted_endpoints,0
scdma_chan,exceptions,2
scdma_chan,hold_slack_ns,0.009337
scdma_chan,period_ns,1
scdma_chan,power_mw,32.1151
scdma_chan,setup_slack_ns,0.046132
scdma_chan,synth_cells,24768
scdma_chan,timed_endpoints,27618
scdma_chan,wire_length_um,131133
scdma_chan_1200,bench_despread_cycles,21888
scdma_chan_1200,bench_frame_latency_cycles,22167
scdma_chan_1200,bench_lanes,12
scdma_chan_1200,cell_area_um2,4784.67
scdma_chan_1200,core_area_um2,13237
scdma_chan_1200,die_area_um2,14264.8
scdma_chan_1200,excepted_endpoints,0
scdma_chan_1200,exceptions,2
scdma_chan_1200,hold_slack_ns,0.008701
scdma_chan_1200,period_ns,0.833
scdma_chan_1200,power_mw,36.594
scdma_chan_1200,setup_slack_ns,0.014979
scdma_chan_1200,synth_cells,24161
scdma_chan_1200,timed_endpoints,27618
scdma_chan_1200,wire_length_um,132145
scdma_chan_eco1,bench_despread_cycles,21888
scdma_chan_eco1,bench_frame_latency_cycles,22167
scdma_chan_eco1,bench_lanes,12
scdma_chan_eco1,cell_area_um2,4695.46
scdma_chan_eco1,core_area_um2,13237
scdma_chan_eco1,die_area_um2,14264.8
scdma_chan_eco1,excepted_endpoints,0
scdma_chan_eco1,exceptions,2
scdma_chan_eco1,hold_slack_ns,0.00934
scdma_chan_eco1,period_ns,1
scdma_chan_eco1,power_mw,32.1152
scdma_chan_eco1,setup_slack_ns,0.046132
scdma_chan_eco1,synth_cells,24841
scdma_chan_eco1,timed_endpoints,27618
scdma_chan_eco1,wire_length_um,131225
scdma_chan_eco2,bench_despread_cycles,21888
scdma_chan_eco2,bench_frame_latency_cycles,22167
scdma_chan_eco2,bench_lanes,12
scdma_chan_eco2,cell_area_um2,4337.94
scdma_chan_eco2,core_area_um2,13237
scdma_chan_eco2,die_area_um2,14264.8
scdma_chan_eco2,excepted_endpoints,0
scdma_chan_eco2,exceptions,2
scdma_chan_eco2,hold_slack_ns,0.011308
scdma_chan_eco2,period_ns,1
scdma_chan_eco2,power_mw,29.802
scdma_chan_eco2,setup_slack_ns,0.029282
scdma_chan_eco2,synth_cells,21567
scdma_chan_eco2,timed_endpoints,28164
scdma_chan_eco2,wire_length_um,129406
scdma_chan_eco3,bench_despread_cycles,21888
scdma_chan_eco3,bench_frame_latency_cycles,22167
scdma_chan_eco3,bench_lanes,12
scdma_chan_eco3,cell_area_um2,4337.94
scdma_chan_eco3,core_area_um2,13237
scdma_chan_eco3,die_area_um2,14264.8
scdma_chan_eco3,excepted_endpoints,0
scdma_chan_eco3,exceptions,2
scdma_chan_eco3,hold_slack_ns,0.011308
scdma_chan_eco3,period_ns,1
scdma_chan_eco3,power_mw,29.802
scdma_chan_eco3,setup_slack_ns,0.029282
scdma_chan_eco3,synth_cells,21567
scdma_chan_eco3,timed_endpoints,28164
scdma_chan_eco3,wire_length_um,129406
scdma_chan_lp,bench_despread_cycles,21888
scdma_chan_lp,bench_frame_latency_cycles,22167
scdma_chan_lp,bench_lanes,12
scdma_chan_lp,cell_area_um2,4337.94
scdma_chan_lp,core_area_um2,13237
scdma_chan_lp,die_area_um2,14264.8
scdma_chan_lp,excepted_endpoints,0
scdma_chan_lp,exceptions,2
scdma_chan_lp,hold_slack_ns,0.011308
scdma_chan_lp,period_ns,1
scdma_chan_lp,power_mw,29.8
scdma_chan_lp,setup_slack_ns,0.029282
scdma_chan_lp,synth_cells,21572
scdma_chan_lp,timed_endpoints,28160
scdma_chan_lp,wire_length_um,129067
scdma_top,bench_despread_cycles,21888
scdma_top,bench_frame_latency_cycles,22167
scdma_top,bench_lanes,12
scdma_top,cell_area_um2,2108.11
scdma_top,core_area_um2,18067.1
scdma_top,despread_lane_cycles,262656
scdma_top,die_area_um2,146627
scdma_top,excepted_endpoints,320
scdma_top,exceptions,14
scdma_top,hold_slack_ns,0.009167
scdma_top,max_delays_ns,1
scdma_top,period_ns,1
scdma_top,power_mw,262.719
scdma_top,setup_slack_ns,0.10165
scdma_top,synth_cells,9451
scdma_top,timed_endpoints,13304
scdma_top,wire_length_um,199990
scdma_top_1200,bench_despread_cycles,21888
scdma_top_1200,bench_frame_latency_cycles,22167
scdma_top_1200,bench_lanes,12
scdma_top_1200,cell_area_um2,2079.36
scdma_top_1200,core_area_um2,18067.1
scdma_top_1200,despread_lane_cycles,262656
scdma_top_1200,die_area_um2,146627
scdma_top_1200,excepted_endpoints,320
scdma_top_1200,exceptions,14
scdma_top_1200,hold_slack_ns,0.009052
scdma_top_1200,max_delays_ns,0.833
scdma_top_1200,period_ns,0.833
scdma_top_1200,power_mw,299.835
scdma_top_1200,setup_slack_ns,0.019932
scdma_top_1200,synth_cells,9373
scdma_top_1200,timed_endpoints,13304
scdma_top_1200,wire_length_um,198597
scdma_top_eco1,bench_despread_cycles,21888
scdma_top_eco1,bench_frame_latency_cycles,22167
scdma_top_eco1,bench_lanes,12
scdma_top_eco1,cell_area_um2,2108.11
scdma_top_eco1,core_area_um2,18067.1
scdma_top_eco1,despread_lane_cycles,262656
scdma_top_eco1,die_area_um2,146627
scdma_top_eco1,excepted_endpoints,320
scdma_top_eco1,exceptions,14
scdma_top_eco1,hold_slack_ns,0.009167
scdma_top_eco1,max_delays_ns,1
scdma_top_eco1,period_ns,1
scdma_top_eco1,power_mw,262.72
scdma_top_eco1,setup_slack_ns,0.10165
scdma_top_eco1,synth_cells,9451
scdma_top_eco1,timed_endpoints,13304
scdma_top_eco1,wire_length_um,199990
scdma_top_eco2,bench_despread_cycles,21888
scdma_top_eco2,bench_frame_latency_cycles,22167
scdma_top_eco2,bench_lanes,12
scdma_top_eco2,cell_area_um2,2059.6
scdma_top_eco2,core_area_um2,18067.1
scdma_top_eco2,despread_lane_cycles,262656
scdma_top_eco2,die_area_um2,146627
scdma_top_eco2,excepted_endpoints,320
scdma_top_eco2,exceptions,14
scdma_top_eco2,hold_slack_ns,0.008855
scdma_top_eco2,max_delays_ns,1
scdma_top_eco2,period_ns,1
scdma_top_eco2,power_mw,244.328
scdma_top_eco2,setup_slack_ns,0.100235
scdma_top_eco2,synth_cells,9228
scdma_top_eco2,timed_endpoints,13490
scdma_top_eco2,wire_length_um,197778
scdma_top_eco3,bench_despread_cycles,21888
scdma_top_eco3,bench_frame_latency_cycles,22167
scdma_top_eco3,bench_lanes,12
scdma_top_eco3,cell_area_um2,2059.6
scdma_top_eco3,core_area_um2,18067.1
scdma_top_eco3,despread_lane_cycles,262656
scdma_top_eco3,die_area_um2,146627
scdma_top_eco3,excepted_endpoints,320
scdma_top_eco3,exceptions,14
scdma_top_eco3,hold_slack_ns,0.008855
scdma_top_eco3,max_delays_ns,1
scdma_top_eco3,period_ns,1
scdma_top_eco3,power_mw,244.328
scdma_top_eco3,setup_slack_ns,0.100224
scdma_top_eco3,synth_cells,9220
scdma_top_eco3,timed_endpoints,13490
scdma_top_eco3,wire_length_um,197890
scdma_top_lp,bench_despread_cycles,21888
scdma_top_lp,bench_frame_latency_cycles,22167
scdma_top_lp,bench_lanes,12
scdma_top_lp,cell_area_um2,2059.6
scdma_top_lp,core_area_um2,18067.1
scdma_top_lp,despread_lane_cycles,262656
scdma_top_lp,die_area_um2,146627
scdma_top_lp,excepted_endpoints,320
scdma_top_lp,exceptions,14
scdma_top_lp,hold_slack_ns,0.008855
scdma_top_lp,max_delays_ns,1
scdma_top_lp,period_ns,1
scdma_top_lp,power_mw,244.312
scdma_top_lp,setup_slack_ns,0.100235
scdma_top_lp,synth_cells,9217
scdma_top_lp,timed_endpoints,13490
scdma_top_lp,wire_length_um,197690
