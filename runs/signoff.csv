name,figure,value
rsm_slice,bench_ack_latency_cycles,9
rsm_slice,bench_cycles,27120
rsm_slice,bench_desc_per_kcycle,1000
rsm_slice,bench_engine_credit_cap,65535
rsm_slice,bench_loaded_ack_latency_max,30
rsm_slice,bench_loaded_ack_latency_p99,25
rsm_slice,bench_retire_wait_cycles,8096
rsm_slice,bench_retire_wait_retirements,134
rsm_slice,cell_area_um2,4620.18
rsm_slice,core_area_um2,14907.3
rsm_slice,die_area_um2,15200.4
rsm_slice,excepted_endpoints,121
rsm_slice,exceptions,4
rsm_slice,hold_slack_ns,0.001123
rsm_slice,max_delays_ns,0.81
rsm_slice,period_ns,0.96
rsm_slice,power_mw,30.5843
rsm_slice,setup_slack_ns,0.034731
rsm_slice,synth_cells,25248
rsm_slice,timed_endpoints,25312
rsm_slice,wire_length_um,289778
rsm_slice_eco,bench_ack_latency_cycles,9
rsm_slice_eco,bench_cycles,27120
rsm_slice_eco,bench_desc_per_kcycle,1000
rsm_slice_eco,bench_engine_credit_cap,65535
rsm_slice_eco,bench_loaded_ack_latency_max,30
rsm_slice_eco,bench_loaded_ack_latency_p99,25
rsm_slice_eco,bench_retire_wait_cycles,8096
rsm_slice_eco,bench_retire_wait_retirements,134
rsm_slice_eco,cell_area_um2,4668.84
rsm_slice_eco,core_area_um2,14907.3
rsm_slice_eco,die_area_um2,15200.4
rsm_slice_eco,excepted_endpoints,0
rsm_slice_eco,exceptions,2
rsm_slice_eco,hold_slack_ns,0.002449
rsm_slice_eco,period_ns,0.96
rsm_slice_eco,power_mw,30.6255
rsm_slice_eco,setup_slack_ns,0.033932
rsm_slice_eco,synth_cells,25304
rsm_slice_eco,timed_endpoints,25508
rsm_slice_eco,wire_length_um,293463
rsm_slice_eco2,bench_ack_latency_cycles,9
rsm_slice_eco2,bench_cycles,27120
rsm_slice_eco2,bench_desc_per_kcycle,1000
rsm_slice_eco2,bench_engine_credit_cap,65535
rsm_slice_eco2,bench_expire_burst_base_desc_per_kcycle,474
rsm_slice_eco2,bench_expire_burst_cycles,195
rsm_slice_eco2,bench_expire_burst_slice_desc_per_kcycle,107
rsm_slice_eco2,bench_expire_load_ack_latency_max,30
rsm_slice_eco2,bench_expire_load_ack_latency_p99,24
rsm_slice_eco2,bench_expire_load_desc_per_kcycle,999
rsm_slice_eco2,bench_expire_load_expires_per_kcycle,19
rsm_slice_eco2,bench_init_clear_extra_wait_cycles,1
rsm_slice_eco2,bench_loaded_ack_latency_max,30
rsm_slice_eco2,bench_loaded_ack_latency_p99,25
rsm_slice_eco2,bench_retire_wait_cycles,8096
rsm_slice_eco2,bench_retire_wait_retirements,134
rsm_slice_eco2,cell_area_um2,4811.39
rsm_slice_eco2,core_area_um2,14907.3
rsm_slice_eco2,die_area_um2,15200.4
rsm_slice_eco2,excepted_endpoints,0
rsm_slice_eco2,exceptions,2
rsm_slice_eco2,hold_slack_ns,0.001347
rsm_slice_eco2,period_ns,0.96
rsm_slice_eco2,power_mw,30.9558
rsm_slice_eco2,setup_slack_ns,0.03216
rsm_slice_eco2,synth_cells,25940
rsm_slice_eco2,timed_endpoints,26100
rsm_slice_eco2,wire_length_um,303832
rsm_slice_eco3,bench_ack_latency_cycles,9
rsm_slice_eco3,bench_cycles,27120
rsm_slice_eco3,bench_desc_per_kcycle,1000
rsm_slice_eco3,bench_engine_credit_cap,65535
rsm_slice_eco3,bench_expire_burst_base_desc_per_kcycle,474
rsm_slice_eco3,bench_expire_burst_cycles,195
rsm_slice_eco3,bench_expire_burst_slice_desc_per_kcycle,107
rsm_slice_eco3,bench_expire_load_ack_latency_max,30
rsm_slice_eco3,bench_expire_load_ack_latency_p99,24
rsm_slice_eco3,bench_expire_load_desc_per_kcycle,999
rsm_slice_eco3,bench_expire_load_expires_per_kcycle,19
rsm_slice_eco3,bench_init_clear_extra_wait_cycles,1
rsm_slice_eco3,bench_loaded_ack_latency_max,30
rsm_slice_eco3,bench_loaded_ack_latency_p99,25
rsm_slice_eco3,bench_retire_wait_cycles,8052
rsm_slice_eco3,bench_retire_wait_retirements,129
rsm_slice_eco3,cell_area_um2,4811.39
rsm_slice_eco3,core_area_um2,14907.3
rsm_slice_eco3,die_area_um2,15200.4
rsm_slice_eco3,excepted_endpoints,0
rsm_slice_eco3,exceptions,2
rsm_slice_eco3,hold_slack_ns,0.001668
rsm_slice_eco3,period_ns,0.96
rsm_slice_eco3,power_mw,30.9572
rsm_slice_eco3,setup_slack_ns,0.034186
rsm_slice_eco3,synth_cells,26145
rsm_slice_eco3,timed_endpoints,26104
rsm_slice_eco3,wire_length_um,304141
rsm_top,bench_ack_latency_cycles,9
rsm_top,bench_cycles,27120
rsm_top,bench_desc_per_kcycle,1000
rsm_top,bench_engine_credit_cap,65535
rsm_top,bench_loaded_ack_latency_max,30
rsm_top,bench_loaded_ack_latency_p99,25
rsm_top,bench_retire_wait_cycles,8096
rsm_top,bench_retire_wait_retirements,134
rsm_top,cell_area_um2,3040.97
rsm_top,core_area_um2,18639.9
rsm_top,die_area_um2,89145.8
rsm_top,excepted_endpoints,16
rsm_top,exceptions,6
rsm_top,hold_slack_ns,0.003998
rsm_top,max_delays_ns,0.96
rsm_top,period_ns,0.96
rsm_top,power_mw,146.607
rsm_top,setup_slack_ns,0.087804
rsm_top,synth_cells,12485
rsm_top,timed_endpoints,21876
rsm_top,wire_length_um,300262
rsm_top_eco,bench_ack_latency_cycles,9
rsm_top_eco,bench_cycles,27120
rsm_top_eco,bench_desc_per_kcycle,1000
rsm_top_eco,bench_engine_credit_cap,65535
rsm_top_eco,bench_loaded_ack_latency_max,30
rsm_top_eco,bench_loaded_ack_latency_p99,25
rsm_top_eco,bench_retire_wait_cycles,8096
rsm_top_eco,bench_retire_wait_retirements,134
rsm_top_eco,cell_area_um2,3040.97
rsm_top_eco,core_area_um2,18639.9
rsm_top_eco,die_area_um2,89145.8
rsm_top_eco,excepted_endpoints,16
rsm_top_eco,exceptions,6
rsm_top_eco,hold_slack_ns,0.003998
rsm_top_eco,max_delays_ns,0.96
rsm_top_eco,period_ns,0.96
rsm_top_eco,power_mw,146.777
rsm_top_eco,setup_slack_ns,0.087804
rsm_top_eco,synth_cells,12485
rsm_top_eco,timed_endpoints,21876
rsm_top_eco,wire_length_um,300262
rsm_top_eco2,bench_ack_latency_cycles,9
rsm_top_eco2,bench_cycles,27120
rsm_top_eco2,bench_desc_per_kcycle,1000
rsm_top_eco2,bench_engine_credit_cap,65535
rsm_top_eco2,bench_expire_burst_base_desc_per_kcycle,474
rsm_top_eco2,bench_expire_burst_cycles,195
rsm_top_eco2,bench_expire_burst_slice_desc_per_kcycle,107
rsm_top_eco2,bench_expire_load_ack_latency_max,30
rsm_top_eco2,bench_expire_load_ack_latency_p99,24
rsm_top_eco2,bench_expire_load_desc_per_kcycle,999
rsm_top_eco2,bench_expire_load_expires_per_kcycle,19
rsm_top_eco2,bench_init_clear_extra_wait_cycles,1
rsm_top_eco2,bench_loaded_ack_latency_max,30
rsm_top_eco2,bench_loaded_ack_latency_p99,25
rsm_top_eco2,bench_retire_wait_cycles,8096
rsm_top_eco2,bench_retire_wait_retirements,134
rsm_top_eco2,cell_area_um2,3040.97
rsm_top_eco2,core_area_um2,18639.9
rsm_top_eco2,die_area_um2,89145.8
rsm_top_eco2,excepted_endpoints,16
rsm_top_eco2,exceptions,6
rsm_top_eco2,hold_slack_ns,0.003998
rsm_top_eco2,max_delays_ns,0.96
rsm_top_eco2,period_ns,0.96
rsm_top_eco2,power_mw,148.147
rsm_top_eco2,setup_slack_ns,0.087804
rsm_top_eco2,synth_cells,12485
rsm_top_eco2,timed_endpoints,21876
rsm_top_eco2,wire_length_um,300262
rsm_top_eco3,bench_ack_latency_cycles,9
rsm_top_eco3,bench_cycles,27120
rsm_top_eco3,bench_desc_per_kcycle,1000
rsm_top_eco3,bench_engine_credit_cap,65535
rsm_top_eco3,bench_expire_burst_base_desc_per_kcycle,474
rsm_top_eco3,bench_expire_burst_cycles,195
rsm_top_eco3,bench_expire_burst_slice_desc_per_kcycle,107
rsm_top_eco3,bench_expire_load_ack_latency_max,30
rsm_top_eco3,bench_expire_load_ack_latency_p99,24
rsm_top_eco3,bench_expire_load_desc_per_kcycle,999
rsm_top_eco3,bench_expire_load_expires_per_kcycle,19
rsm_top_eco3,bench_init_clear_extra_wait_cycles,1
rsm_top_eco3,bench_loaded_ack_latency_max,30
rsm_top_eco3,bench_loaded_ack_latency_p99,25
rsm_top_eco3,bench_retire_wait_cycles,8052
rsm_top_eco3,bench_retire_wait_retirements,129
rsm_top_eco3,cell_area_um2,3040.97
rsm_top_eco3,core_area_um2,18639.9
rsm_top_eco3,die_area_um2,89145.8
rsm_top_eco3,excepted_endpoints,16
rsm_top_eco3,exceptions,6
rsm_top_eco3,hold_slack_ns,0.003998
rsm_top_eco3,max_delays_ns,0.96
rsm_top_eco3,period_ns,0.96
rsm_top_eco3,power_mw,148.154
rsm_top_eco3,setup_slack_ns,0.087804
rsm_top_eco3,synth_cells,12485
rsm_top_eco3,timed_endpoints,21876
rsm_top_eco3,wire_length_um,300262
