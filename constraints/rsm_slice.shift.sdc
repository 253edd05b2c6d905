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

# PORT BUDGETS
# As in functional mode, each group's budget is the top's delay outside its pins on two routed tops, with 48 ps
# added to the maximum and 16 ps taken from the minimum. The scan inputs of the first slice come straight from
# the top's scan ports, whose own budget is half the shift period.

# SCAN
set_input_delay {*}$core -max 5179 [get_ports scan_in[*]]
set_input_delay {*}$core -min -16 [get_ports scan_in[*]]
set_output_delay {*}$core -max 471 [get_ports scan_out[*]]
set_output_delay {*}$core -min 50 [get_ports scan_out[*]]

# RESET
set_input_delay {*}$core -max 334 [get_ports rst_n]
set_input_delay {*}$core -min 20 [get_ports rst_n]

# ACKS TO THE TOP
set_output_delay {*}$core -max 513 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$core -min -21 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$core -max 506 [get_ports ack_credit]
set_input_delay {*}$core -min 61 [get_ports ack_credit]

# DESCRIPTORS
set_input_delay {*}$core -max 638 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 4 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 299 [get_ports desc_credit]
set_output_delay {*}$core -min 6 [get_ports desc_credit]

# TOKENS
set_input_delay {*}$core -max 631 [get_ports {tok_req_* tok_exp_*}]
set_input_delay {*}$core -min 35 [get_ports {tok_req_* tok_exp_*}]
set_output_delay {*}$core -max 552 [get_ports tok_rsp_*]
set_output_delay {*}$core -min 3 [get_ports tok_rsp_*]

# CONFIGURATION
set_input_delay {*}$core -max 493 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 29 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max 645 [get_ports {cfg_rvalid cfg_rdata[*] err_status}]
set_output_delay {*}$core -min 2 [get_ports {cfg_rvalid cfg_rdata[*] err_status}]

# COMPLETIONS TO THE TOP
set_output_delay {*}$core -max 574 [get_ports {cmp_valid cmp_data[*]}]
set_output_delay {*}$core -min -6 [get_ports {cmp_valid cmp_data[*]}]
set_input_delay {*}$core -max 387 [get_ports cmp_credit]
set_input_delay {*}$core -min 30 [get_ports cmp_credit]
