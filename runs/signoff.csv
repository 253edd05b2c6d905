name,figure,value
rsm_slice,bench_ack_latency_cycles,9
rsm_slice,bench_cycles,27120
rsm_slice,bench_desc_per_kcycle,1000
rsm_slice,bench_engine_credit_cap,65535
rsm_slice,bench_loaded_ack_latency_max,30
rsm_slice,bench_loaded_ack_latency_p99,25
rsm_slice,bench_retire_wait_cycles,8096
rsm_slice,bench_retire_wait_retirements,134
rsm_slice,cell_area_um2,4636.1
rsm_slice,core_area_um2,14907.3
rsm_slice,die_area_um2,15200.4
rsm_slice,excepted_endpoints,121
rsm_slice,exceptions,4
rsm_slice,hold_slack_ns,0.010268
rsm_slice,max_delays_ns,0.81
rsm_slice,period_ns,0.96
rsm_slice,power_mw,30.2352
rsm_slice,setup_slack_ns,0.021766
rsm_slice,synth_cells,25248
rsm_slice,timed_endpoints,25312
rsm_slice,wire_length_um,272906
rsm_slice_eco,bench_ack_latency_cycles,9
rsm_slice_eco,bench_cycles,27120
rsm_slice_eco,bench_desc_per_kcycle,1000
rsm_slice_eco,bench_engine_credit_cap,65535
rsm_slice_eco,bench_loaded_ack_latency_max,30
rsm_slice_eco,bench_loaded_ack_latency_p99,25
rsm_slice_eco,bench_retire_wait_cycles,8096
rsm_slice_eco,bench_retire_wait_retirements,134
rsm_slice_eco,cell_area_um2,4684.44
rsm_slice_eco,core_area_um2,14907.3
rsm_slice_eco,die_area_um2,15200.4
rsm_slice_eco,excepted_endpoints,0
rsm_slice_eco,exceptions,2
rsm_slice_eco,hold_slack_ns,0.010286
rsm_slice_eco,period_ns,0.96
rsm_slice_eco,power_mw,30.2767
rsm_slice_eco,setup_slack_ns,0.019623
rsm_slice_eco,synth_cells,25304
rsm_slice_eco,timed_endpoints,25508
rsm_slice_eco,wire_length_um,276618
rsm_slice_eco2,bench_ack_latency_cycles,9
rsm_slice_eco2,bench_cycles,27120
rsm_slice_eco2,bench_desc_per_kcycle,1000
rsm_slice_eco2,bench_engine_credit_cap,65535
rsm_slice_eco2,bench_loaded_ack_latency_max,30
rsm_slice_eco2,bench_loaded_ack_latency_p99,25
rsm_slice_eco2,bench_retire_wait_cycles,8096
rsm_slice_eco2,bench_retire_wait_retirements,134
rsm_slice_eco2,cell_area_um2,4828.46
rsm_slice_eco2,core_area_um2,14907.3
rsm_slice_eco2,die_area_um2,15200.4
rsm_slice_eco2,excepted_endpoints,0
rsm_slice_eco2,exceptions,2
rsm_slice_eco2,hold_slack_ns,0.008715
rsm_slice_eco2,period_ns,0.96
rsm_slice_eco2,power_mw,30.6153
rsm_slice_eco2,setup_slack_ns,0.021438
rsm_slice_eco2,synth_cells,25940
rsm_slice_eco2,timed_endpoints,26100
rsm_slice_eco2,wire_length_um,287488
rsm_top,bench_ack_latency_cycles,9
rsm_top,bench_cycles,27120
rsm_top,bench_desc_per_kcycle,1000
rsm_top,bench_engine_credit_cap,65535
rsm_top,bench_loaded_ack_latency_max,30
rsm_top,bench_loaded_ack_latency_p99,25
rsm_top,bench_retire_wait_cycles,8096
rsm_top,bench_retire_wait_retirements,134
rsm_top,cell_area_um2,2952.42
rsm_top,core_area_um2,18639.9
rsm_top,die_area_um2,89145.8
rsm_top,excepted_endpoints,16
rsm_top,exceptions,6
rsm_top,hold_slack_ns,0.009557
rsm_top,max_delays_ns,0.96
rsm_top,period_ns,0.96
rsm_top,power_mw,146.707
rsm_top,setup_slack_ns,0.099269
rsm_top,synth_cells,11885
rsm_top,timed_endpoints,21278
rsm_top,wire_length_um,270478
rsm_top_eco,bench_ack_latency_cycles,9
rsm_top_eco,bench_cycles,27120
rsm_top_eco,bench_desc_per_kcycle,1000
rsm_top_eco,bench_engine_credit_cap,65535
rsm_top_eco,bench_loaded_ack_latency_max,30
rsm_top_eco,bench_loaded_ack_latency_p99,25
rsm_top_eco,bench_retire_wait_cycles,8096
rsm_top_eco,bench_retire_wait_retirements,134
rsm_top_eco,cell_area_um2,2952.42
rsm_top_eco,core_area_um2,18639.9
rsm_top_eco,die_area_um2,89145.8
rsm_top_eco,excepted_endpoints,16
rsm_top_eco,exceptions,6
rsm_top_eco,hold_slack_ns,0.009557
rsm_top_eco,max_delays_ns,0.96
rsm_top_eco,period_ns,0.96
rsm_top_eco,power_mw,146.875
rsm_top_eco,setup_slack_ns,0.099269
rsm_top_eco,synth_cells,11885
rsm_top_eco,timed_endpoints,21278
rsm_top_eco,wire_length_um,270478
rsm_top_eco2,bench_ack_latency_cycles,9
rsm_top_eco2,bench_cycles,27120
rsm_top_eco2,bench_desc_per_kcycle,1000
rsm_top_eco2,bench_engine_credit_cap,65535
rsm_top_eco2,bench_loaded_ack_latency_max,30
rsm_top_eco2,bench_loaded_ack_latency_p99,25
rsm_top_eco2,bench_retire_wait_cycles,8096
rsm_top_eco2,bench_retire_wait_retirements,134
rsm_top_eco2,cell_area_um2,2952.42
rsm_top_eco2,core_area_um2,18639.9
rsm_top_eco2,die_area_um2,89145.8
rsm_top_eco2,excepted_endpoints,16
rsm_top_eco2,exceptions,6
rsm_top_eco2,hold_slack_ns,0.009557
rsm_top_eco2,max_delays_ns,0.96
rsm_top_eco2,period_ns,0.96
rsm_top_eco2,power_mw,148.229
rsm_top_eco2,setup_slack_ns,0.099269
rsm_top_eco2,synth_cells,11885
rsm_top_eco2,timed_endpoints,21278
rsm_top_eco2,wire_length_um,270478
