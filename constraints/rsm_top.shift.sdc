# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
# Both clocks shift at 100 MHz from one source, in phase.
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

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

# SCAN
set_input_delay {*}$core -max 5000 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS ON THE CORE CLOCK
set core_inputs [get_ports {desc_valid desc_data[*] cmp_ready re_credit}]
set core_outputs [get_ports {desc_ready cmp_valid cmp_data[*] re_tx_valid re_tx_data[*] re_up}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FUNCTIONAL PORTS ON THE AXI CLOCK
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 5000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
