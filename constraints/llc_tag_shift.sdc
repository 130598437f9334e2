source /opt/signoff/sdc.tcl

# clocks
# Both clocks shift at 100 MHz from the same source, with aligned edges.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_cfg -period 10000 -waveform {0 5000} [get_ports clk_cfg]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk_core and clk_cfg pins may be 20 ps apart, so paths between the clocks carry that on top.
set_clock_uncertainty -setup 58 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 58 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 28 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 28 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
# A delay derate leaves timing checks alone, so the macros' setup and hold checks get the same band. The early
# factor scales a hold check, so it is above 1 to make hold pessimistic.
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# interfaces
set mesh_inputs [get_ports {req_valid req_data[*] rsp_ready}]
set mesh_outputs [get_ports {req_ready rsp_valid rsp_data[*]}]
set array_inputs [get_ports dac_ready]
set array_outputs [get_ports {dac_valid dac_data[*]}]
set victim_inputs [get_ports {vic_valid vic_data[*]}]
set victim_outputs [get_ports vic_ready]
set axi_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set axi_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_scan_inputs [get_ports {scan_in[15]}]
set cfg_scan_outputs [get_ports {scan_out[15]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# scan
# Chains 0 to 14 shift on clk_core and chain 15 on clk_cfg.
# scan_en has no case analysis here, so that its edges reach every scan enable and clock gate test enable
# at the shift clock. The functional paths through the scan muxes are then timed at 100 MHz as well.
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$cfg -max 3000 $cfg_scan_inputs
set_input_delay {*}$cfg -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg -max 3000 $cfg_scan_outputs
set_output_delay {*}$cfg -min 0 $cfg_scan_outputs

# functional ports, at their functional budgets
set_input_delay {*}$core -max 500 $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set_output_delay {*}$core -max 500 $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs
set_input_delay {*}$core -max 440 $array_inputs
set_input_delay {*}$core -min 0 $array_inputs
set_output_delay {*}$core -max 440 $array_outputs
set_output_delay {*}$core -min 0 $array_outputs
set_input_delay {*}$core -max 680 $victim_inputs
set_input_delay {*}$core -min 0 $victim_inputs
set_output_delay {*}$core -max 680 $victim_outputs
set_output_delay {*}$core -min 0 $victim_outputs
set_input_delay {*}$cfg -max 1100 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 1100 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# resets
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]

# rst_core_n is asynchronous and meets only the first stage of its synchronizer, so its wire is bounded as in functional operation.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous input has no hold relation to clk_core.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous and meets only the first stage of its synchronizer, so its wire is bounded as in functional operation.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_cfg_n]
# An asynchronous input has no hold relation to clk_cfg.
set_false_path -hold -from [get_ports rst_cfg_n]
