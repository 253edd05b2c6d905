# CLOCKS
create_clock -name clk -period 960 [get_ports clk]
# The AXI clock is the core clock divided by two at its source, so its rising edges fall on every other core edge
# and transfers between the two are timed as synchronous paths.
create_clock -name axi_clk -period 1920 -waveform {0 960} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# MODE
# Scan enable is held low in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register-file views are typical only, so their cell delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# RESETS
# Both resets are asynchronous and reach only the first stages of their synchronisers. Their bound replaces the
# port delay, and hold is not checked because the release is sampled by the synchroniser.
set_max_delay -ignore_clock_latency 960 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# DESCRIPTORS
set_input_delay {*}$core -max 432 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 432 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# COMPLETIONS
set_output_delay {*}$core -max 384 [get_ports {cmp_valid cmp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmp_valid cmp_data[*]}]
set_input_delay {*}$core -max 384 [get_ports cmp_ready]
set_input_delay {*}$core -min 0 [get_ports cmp_ready]

# RELIABILITY ENGINE
set_output_delay {*}$core -max 624 [get_ports {re_tx_valid re_tx_data[*] re_up}]
set_output_delay {*}$core -min 0 [get_ports {re_tx_valid re_tx_data[*] re_up}]
set_input_delay {*}$core -max 624 [get_ports re_credit]
set_input_delay {*}$core -min 0 [get_ports re_credit]

# AXI4-LITE
set_input_delay {*}$axi -max 960 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi -min 0 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_output_delay {*}$axi -max 960 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# SCAN
set_input_delay {*}$core -max 480 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 480 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
