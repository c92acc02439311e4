name,figure,value
lro_slice,bench_accept_pct,100
lro_slice,bench_cycles,18466
lro_slice,bench_latency_cycles,25
lro_slice,bench_offer_cycles,4096
lro_slice,bench_stream_stall_cycles,32
lro_slice,cell_area_um2,5681.87
lro_slice,core_area_um2,13431.1
lro_slice,die_area_um2,13469.5
lro_slice,excepted_endpoints,984
lro_slice,exceptions,13
lro_slice,hold_slack_ns,-0.046345
lro_slice,max_delays_ns,1.25
lro_slice,period_ns,1.25
lro_slice,power_mw,28.2368
lro_slice,setup_slack_ns,0.065407
lro_slice,synth_cells,28839
lro_slice,timed_endpoints,32626
lro_slice,wire_length_um,205972
