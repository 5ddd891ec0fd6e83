# both clock ports shift at 100 MHz
set shift_period 10000

# main clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil($shift_period * 3 / 10.0) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# gateway clock
create_clock -name gw_clk -period $shift_period [get_ports gw_clk]
set_clock_uncertainty -setup [expr {ceil($shift_period * 3 / 10.0) / 10.0}] [get_clocks gw_clk]
set_clock_uncertainty -hold 8 [get_clocks gw_clk]

# shift mode holds the scan enable and the reset bypass high
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# The tester keeps both resets released while it shifts, so they are held high here. With the bypass
# on, the flops of reset_sync drive nothing, and their removal check from the raw reset guards no state.
set_case_analysis 1 [get_ports {rst_n gw_rst_n}]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# every port gets 40% of the shift period outside, against the clock of its logic
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set gw_clk_at [at_mean_arrival gw_clk]
set port_delay [expr {0.40 * $shift_period}]

# clk domain
set clk_inputs [get_ports {bbo_valid bbo_data[*] exe_valid exe_data[*] delta_ready
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                           scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {bbo_ready exe_ready delta_valid delta_data[*]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                            scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_at -max $port_delay $clk_inputs
set_input_delay {*}$clk_at -min 0 $clk_inputs
set_output_delay {*}$clk_at -max $port_delay $clk_outputs
set_output_delay {*}$clk_at -min 0 $clk_outputs

# gw_clk domain
set gw_clk_inputs [get_ports {ord_valid ord_data[*] scan_in[15]}]
set gw_clk_outputs [get_ports {ord_ready scan_out[15]}]
set_input_delay {*}$gw_clk_at -max $port_delay $gw_clk_inputs
set_input_delay {*}$gw_clk_at -min 0 $gw_clk_inputs
set_output_delay {*}$gw_clk_at -max $port_delay $gw_clk_outputs
set_output_delay {*}$gw_clk_at -min 0 $gw_clk_outputs

# synchronizers
set sync_inputs [get_pins {*_sync/stage1*/D}]
# The first stage of each sync_2ff still takes its signal from the other clock tree, which shift mode
# does not balance against its own. The bound matches the functional one.
set_max_delay 1100 -ignore_clock_latency -from [all_registers] -to $sync_inputs
# no hold check between the two clock trees on these pins
set_false_path -hold -from [all_registers] -to $sync_inputs
