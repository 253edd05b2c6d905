name,figure,value
rsm_slice,bench_ack_latency_cycles,9
rsm_slice,bench_cycles,27120
rsm_slice,bench_desc_per_kcycle,1000
rsm_slice,bench_loaded_ack_latency_max,30
rsm_slice,bench_loaded_ack_latency_p99,25
rsm_slice,cell_area_um2,4674.45
rsm_slice,core_area_um2,14907.3
rsm_slice,die_area_um2,15200.4
rsm_slice,excepted_endpoints,121
rsm_slice,exceptions,4
rsm_slice,hold_slack_ns,0.006368
rsm_slice,max_delays_ns,0.81
rsm_slice,period_ns,0.96
rsm_slice,power_mw,30.2933
rsm_slice,setup_slack_ns,0.044272
rsm_slice,synth_cells,25473
rsm_slice,timed_endpoints,25308
rsm_slice,wire_length_um,268943
rsm_top,bench_ack_latency_cycles,9
rsm_top,bench_cycles,27120
rsm_top,bench_desc_per_kcycle,1000
rsm_top,bench_loaded_ack_latency_max,30
rsm_top,bench_loaded_ack_latency_p99,25
rsm_top,cell_area_um2,2983.39
rsm_top,core_area_um2,18639.9
rsm_top,die_area_um2,89145.8
rsm_top,excepted_endpoints,16
rsm_top,exceptions,6
rsm_top,hold_slack_ns,0.009437
rsm_top,max_delays_ns,0.96
rsm_top,period_ns,0.96
rsm_top,power_mw,146.946
rsm_top,setup_slack_ns,0.094328
rsm_top,synth_cells,11885
rsm_top,timed_endpoints,21278
rsm_top,wire_length_um,266802
