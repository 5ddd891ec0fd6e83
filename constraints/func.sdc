# periods in ps, the main one 1219 for the A stepping and 1176 for B
set clk_period 1219
if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) }
set gw_clk_period 2560
if {[info exists ::env(GW_CLK_PERIOD_PS)]} { set gw_clk_period $::env(GW_CLK_PERIOD_PS) }

# main clock
create_clock -name clk -period $clk_period [get_ports clk]
# setup uncertainty is 3% of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup [expr {ceil($clk_period * 3 / 10.0) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# gateway clock
create_clock -name gw_clk -period $gw_clk_period [get_ports gw_clk]
set_clock_uncertainty -setup [expr {ceil($gw_clk_period * 3 / 10.0) / 10.0}] [get_clocks gw_clk]
set_clock_uncertainty -hold 8 [get_clocks gw_clk]

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set gw_clk_at [at_mean_arrival gw_clk]

# west edge, best prices and executions
set west_inputs [get_ports {bbo_valid bbo_data[*] exe_valid exe_data[*]}]
set_input_delay {*}$clk_at -max [expr {0.40 * $clk_period}] $west_inputs
set_input_delay {*}$clk_at -min 0 $west_inputs
set west_outputs [get_ports {bbo_ready exe_ready}]
set_output_delay {*}$clk_at -max [expr {0.40 * $clk_period}] $west_outputs
set_output_delay {*}$clk_at -min 0 $west_outputs

# south edge, gateway order stream
set south_inputs [get_ports {ord_valid ord_data[*]}]
set_input_delay {*}$gw_clk_at -max [expr {0.50 * $gw_clk_period}] $south_inputs
set_input_delay {*}$gw_clk_at -min 0 $south_inputs
set_output_delay {*}$gw_clk_at -max [expr {0.50 * $gw_clk_period}] [get_ports ord_ready]
set_output_delay {*}$gw_clk_at -min 0 [get_ports ord_ready]

# east edge, delta stream
set_input_delay {*}$clk_at -max [expr {0.45 * $clk_period}] [get_ports delta_ready]
set_input_delay {*}$clk_at -min 0 [get_ports delta_ready]
set east_outputs [get_ports {delta_valid delta_data[*]}]
set_output_delay {*}$clk_at -max [expr {0.45 * $clk_period}] $east_outputs
set_output_delay {*}$clk_at -min 0 $east_outputs

# north edge, scan data
# Chains 0 to 14 shift on clk and chain 15 on gw_clk. The ports carry nothing in this mode, so they
# get the shift budget's share of their own clock only to leave no port untimed.
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                 scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_at -max [expr {0.40 * $clk_period}] $scan_clk_inputs
set_input_delay {*}$clk_at -min 0 $scan_clk_inputs
set_output_delay {*}$clk_at -max [expr {0.40 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$clk_at -min 0 $scan_clk_outputs
set_input_delay {*}$gw_clk_at -max [expr {0.40 * $gw_clk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$gw_clk_at -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$gw_clk_at -max [expr {0.40 * $gw_clk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$gw_clk_at -min 0 [get_ports {scan_out[15]}]

# resets
set_input_delay {*}$clk_at 0 [get_ports rst_n]
set_input_delay {*}$gw_clk_at 0 [get_ports gw_rst_n]
# Each reset asserts asynchronously at every reset_sync that it feeds, in both clock domains, and is
# released through two flops there, so it is bounded like a crossing.
set_max_delay 1100 -ignore_clock_latency -from [get_ports {rst_n gw_rst_n}]
# the second flop of reset_sync takes up the release, so the raw reset has no removal check
set_false_path -hold -from [get_ports {rst_n gw_rst_n}]

# synchronizers
set sync_inputs [get_pins {*_sync/stage1*/D}]
# Each sync_2ff takes a signal of the other clock or a raw reset into its first stage: the Gray-coded
# input FIFO pointers, the link flags and the reset flags. The bound keeps the skew between pointer
# bits under one period of the faster clock. A raw reset into a sync_2ff has its bound above.
set_max_delay 1100 -ignore_clock_latency -from [all_registers] -to $sync_inputs
# no hold check between unrelated clocks
set_false_path -hold -from [all_registers] -to $sync_inputs
