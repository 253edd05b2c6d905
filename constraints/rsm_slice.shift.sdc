# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held high while the chains shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register-file views are typical only, so their cell delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# SCAN
set_input_delay {*}$core -max 5000 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {rst_n ack_credit desc_valid desc_data[*] tok_req_* tok_exp_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cmp_credit}]
set functional_outputs [get_ports {ack_valid ack_data[*] desc_credit tok_rsp_* cfg_rvalid cfg_rdata[*] err_status cmp_valid cmp_data[*]}]
set_input_delay {*}$core -max 5000 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max 5000 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs
