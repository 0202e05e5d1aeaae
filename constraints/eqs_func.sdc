# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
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
# Functional mode holds every scan flip-flop on its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# CORE CLOCK: INGRESS (west)
set ingress_inputs [get_ports {in_valid in_data[*] in_sb[*]}]
set ingress_outputs [get_ports {in_ready in_stop[*]}]
set_input_delay {*}$core -max 610 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 610 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# CORE CLOCK: EGRESS (east)
set egress_outputs [get_ports {eg_valid eg_data[*] eg_sb[*] eg_grant_valid eg_grant_queue[*] eg_credit_ready}]
set_output_delay {*}$core -max 445 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# CORE CLOCK: CREDITS AND PAUSE (east)
set flow_control_inputs [get_ports {fc_credit_valid fc_credit_vl[*] fc_credit_blocks[*] fc_pause[*]}]
set_input_delay {*}$core -max 500 $flow_control_inputs
set_input_delay {*}$core -min 0 $flow_control_inputs

# CORE CLOCK: PASS-THROUGH (south to north)
set_input_delay {*}$core -max 555 [get_ports {thru_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {thru_in[*]}]
set_output_delay {*}$core -max 555 [get_ports {thru_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {thru_out[*]}]

# APB CLOCK: APB4 (west)
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# rst_n is asynchronous and enters a two-flop synchronizer in the core domain. It has a clocked
# input delay so that the synchronizer's first stage is an endpoint.
set_input_delay {*}$core 0 [get_ports rst_n]
# The reset wire to its synchronizer is bounded by one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# No clock launches the reset, so its hold check means nothing.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters a two-flop synchronizer in the APB domain.
set_input_delay {*}$apb 0 [get_ports presetn]
# The reset wire to its synchronizer is bounded by one APB period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# No clock launches the reset, so its hold check means nothing.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# clk and pclk are asynchronous. The APB request and acknowledge levels cross through two-flop
# synchronizers, and the address, data and read data beside them are held while the level is
# high, so each crossing is bounded by one core period and the held word settles before the
# synchronized level can use it.
# APB request, address and data into the core, bounded by one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks means nothing for held words.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core acknowledge and read data into the APB side, bounded by one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks means nothing for held words.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN PORTS
# scan_en is held at 0, so the scan ports carry no function here. They are still timed, so that
# the first flip-flop of each chain and each scan output stay constrained: the core chains 0 to
# 14 with 100 ps outside, since a 3 ns shift budget would not fit a core period, and chain 15,
# which holds the APB domain's flip-flops, with the shift budget on pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
