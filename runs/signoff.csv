name,figure,value
lro_slice,bench_accept_pct,100
lro_slice,bench_cycles,18466
lro_slice,bench_latency_cycles,25
lro_slice,bench_offer_cycles,4096
lro_slice,bench_stream_stall_cycles,32
lro_slice,cell_area_um2,5329.82
lro_slice,core_area_um2,13431.1
lro_slice,die_area_um2,13469.5
lro_slice,excepted_endpoints,984
lro_slice,exceptions,13
lro_slice,hold_slack_ns,0.000897
lro_slice,max_delays_ns,1.25
lro_slice,period_ns,1.25
lro_slice,power_mw,27.9374
lro_slice,setup_slack_ns,0.015237
lro_slice,synth_cells,28953
lro_slice,timed_endpoints,32850
lro_slice,wire_length_um,218030
lro_slice_eco,bench_accept_pct,100
lro_slice_eco,bench_cycles,18466
lro_slice_eco,bench_latency_cycles,25
lro_slice_eco,bench_offer_cycles,4096
lro_slice_eco,bench_stream_stall_cycles,32
lro_slice_eco,cell_area_um2,5329.65
lro_slice_eco,core_area_um2,13431.1
lro_slice_eco,die_area_um2,13469.5
lro_slice_eco,excepted_endpoints,984
lro_slice_eco,exceptions,13
lro_slice_eco,hold_slack_ns,0.00079
lro_slice_eco,max_delays_ns,1.25
lro_slice_eco,period_ns,1.25
lro_slice_eco,power_mw,27.9373
lro_slice_eco,setup_slack_ns,0.015237
lro_slice_eco,synth_cells,29390
lro_slice_eco,timed_endpoints,32850
lro_slice_eco,wire_length_um,218054
lro_slice_w32,bench_accept_pct,100
lro_slice_w32,bench_cycles,18466
lro_slice_w32,bench_latency_cycles,25
lro_slice_w32,bench_offer_cycles,4096
lro_slice_w32,bench_stream_stall_cycles,32
lro_slice_w32,cell_area_um2,7492.59
lro_slice_w32,core_area_um2,18375.7
lro_slice_w32,die_area_um2,18426.3
lro_slice_w32,excepted_endpoints,984
lro_slice_w32,exceptions,13
lro_slice_w32,hold_slack_ns,0.004794
lro_slice_w32,max_delays_ns,1.25
lro_slice_w32,period_ns,1.25
lro_slice_w32,power_mw,37.5275
lro_slice_w32,setup_slack_ns,0.018385
lro_slice_w32,synth_cells,39379
lro_slice_w32,timed_endpoints,46867
lro_slice_w32,wire_length_um,356493
lro_top,bench_accept_pct,100
lro_top,bench_cycles,18466
lro_top,bench_latency_cycles,25
lro_top,bench_offer_cycles,4096
lro_top,bench_stream_stall_cycles,32
lro_top,cell_area_um2,4332.32
lro_top,core_area_um2,127796
lro_top,die_area_um2,131276
lro_top,excepted_endpoints,902
lro_top,exceptions,21
lro_top,hold_slack_ns,0.007565
lro_top,max_delays_ns,1.25
lro_top,period_ns,1.25
lro_top,power_mw,227.257
lro_top,setup_slack_ns,0.097967
lro_top,synth_cells,16862
lro_top,timed_endpoints,29110
lro_top,wire_length_um,424855
lro_top_eco,bench_accept_pct,100
lro_top_eco,bench_cycles,18466
lro_top_eco,bench_latency_cycles,25
lro_top_eco,bench_offer_cycles,4096
lro_top_eco,bench_stream_stall_cycles,32
lro_top_eco,cell_area_um2,5063.94
lro_top_eco,core_area_um2,127796
lro_top_eco,die_area_um2,131276
lro_top_eco,excepted_endpoints,902
lro_top_eco,exceptions,21
lro_top_eco,hold_slack_ns,0.006225
lro_top_eco,max_delays_ns,1.25
lro_top_eco,period_ns,1.25
lro_top_eco,power_mw,227.306
lro_top_eco,setup_slack_ns,0.122444
lro_top_eco,synth_cells,19676
lro_top_eco,timed_endpoints,33294
lro_top_eco,wire_length_um,446696
lro_top_w32,bench_accept_pct,100
lro_top_w32,bench_cycles,18466
lro_top_w32,bench_latency_cycles,25
lro_top_w32,bench_offer_cycles,4096
lro_top_w32,bench_stream_stall_cycles,32
lro_top_w32,cell_area_um2,5390.81
lro_top_w32,core_area_um2,173028
lro_top_w32,die_area_um2,177323
lro_top_w32,excepted_endpoints,902
lro_top_w32,exceptions,21
lro_top_w32,hold_slack_ns,-0.002922
lro_top_w32,max_delays_ns,1.25
lro_top_w32,period_ns,1.25
lro_top_w32,power_mw,304.327
lro_top_w32,setup_slack_ns,0.05938
lro_top_w32,synth_cells,19676
lro_top_w32,timed_endpoints,33310
lro_top_w32,wire_length_um,545425
