name,figure,value
scdma_chan,bench_despread_cycles,21888
scdma_chan,bench_frame_latency_cycles,22167
scdma_chan,bench_lanes,12
scdma_chan,cell_area_um2,4894.45
scdma_chan,core_area_um2,13553.8
scdma_chan,die_area_um2,14593.8
scdma_chan,excepted_endpoints,0
scdma_chan,exceptions,2
scdma_chan,hold_slack_ns,0.00904
scdma_chan,period_ns,1
scdma_chan,power_mw,32.6747
scdma_chan,setup_slack_ns,0.040987
scdma_chan,synth_cells,26006
scdma_chan,timed_endpoints,28786
scdma_chan,wire_length_um,141656
