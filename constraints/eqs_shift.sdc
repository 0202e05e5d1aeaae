# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays carry 10% each way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Shift mode has every scan flip-flop take its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode has every clock gate pass every edge, so the chains shift behind them too.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# CORE CLOCK: SCAN CHAINS 0 TO 14
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# CORE CLOCK: FUNCTIONAL PORTS
set core_inputs [get_ports {in_valid in_data[*] in_sb[*] fc_credit_valid fc_credit_vl[*] fc_credit_blocks[*] fc_pause[*] thru_in[*]}]
set core_outputs [get_ports {in_ready in_stop[*] eg_valid eg_data[*] eg_sb[*] eg_grant_valid eg_grant_queue[*] eg_credit_ready thru_out[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB CLOCK: SCAN CHAIN 15
# Chain 15 holds the APB domain's flip-flops, so its ports are timed on pclk.
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# APB CLOCK: APB4
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# rst_n and presetn are asynchronous and enter two-flop synchronizers. Each has a clocked input
# delay so that the first stage is an endpoint.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# Each reset wire to its synchronizer is bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
# No clock launches a reset, so its hold check means nothing.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# clk and pclk stay asynchronous in shift.
# Functional crossings into the core are bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks means nothing for held words.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Functional crossings into the APB side are bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks means nothing for held words.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
