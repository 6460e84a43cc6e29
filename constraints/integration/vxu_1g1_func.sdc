# Lousada-VXU integration constraints of the 1.1 GHz speed grade, functional mode, in ps and fF, for the block's timing model

# clock insertion to the mean register
# Port budgets count from the clock at the block's registers, and the model's arcs start at its clock
# pins, so every delay below adds or takes off the insertion. Maximum delays take the late arrival at
# SS and minimum delays the early arrival at FF, which is right for setup at SS and hold at FF.
# make views writes these four lines afresh from the layout.
set clk_insertion_ss 286.945
set clk_insertion_ff 148.266
set apb_insertion_ss 46.848
set apb_insertion_ff 23.754

# clocks at the clock ports
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_propagated_clock [get_clocks {clk apb_pclk}]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]
# Every crossing between the two clocks is synchronized inside the block.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks apb_pclk]

# on-chip variation
# The model's delay arcs are nominal and take the derates like any cell, while its setup and hold
# arcs already hold the block's own variation. These are the derates of the block's sign-off.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set issue_inputs [get_ports {issue_valid issue_opcode[*] issue_thread issue_src1[*] issue_src2[*] issue_src3[*] issue_dst[*] issue_restart}]
set west_outputs [get_ports {issue_ready complete_valid complete_thread complete_status[*] retry_valid}]
set load_inputs [get_ports {load_valid load_data[*] load_parity[*]}]
set store_outputs [get_ports {store_valid store_data[*] store_parity[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set reset_inputs [get_ports {rst_n apb_presetn}]
set test_inputs [get_ports {scan_en scan_mode}]

# test controls held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $issue_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $load_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $apb_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $test_inputs
set_load 10 [all_outputs]

# asynchronous resets
# Each reset enters a two-stage synchronizer, so the wire to it is bounded by one clk period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# issue unit, completion and retry, west edge
set_input_delay -clock clk -max [expr {450 + $clk_insertion_ss}] $issue_inputs
set_input_delay -clock clk -min [expr {0 + $clk_insertion_ff}] $issue_inputs
set_output_delay -clock clk -max [expr {400 - $clk_insertion_ss}] $west_outputs
set_output_delay -clock clk -min [expr {0 - $clk_insertion_ff}] $west_outputs

# load data, south edge
set_input_delay -clock clk -max [expr {500 + $clk_insertion_ss}] $load_inputs
set_input_delay -clock clk -min [expr {0 + $clk_insertion_ff}] $load_inputs

# store data, north edge
set_output_delay -clock clk -max [expr {500 - $clk_insertion_ss}] $store_outputs
set_output_delay -clock clk -min [expr {0 - $clk_insertion_ff}] $store_outputs

# APB, west edge, 40% of the period
set_input_delay -clock apb_pclk -max [expr {4000 + $apb_insertion_ss}] $apb_inputs
set_input_delay -clock apb_pclk -min [expr {0 + $apb_insertion_ff}] $apb_inputs
set_output_delay -clock apb_pclk -max [expr {4000 - $apb_insertion_ss}] $apb_outputs
set_output_delay -clock apb_pclk -min [expr {0 - $apb_insertion_ff}] $apb_outputs

# scan, west edge, 40% of the period; chain 8 is on apb_pclk
set_input_delay -clock clk -max [expr {363.6 + $clk_insertion_ss}] $scan_inputs
set_input_delay -clock clk -min [expr {0 + $clk_insertion_ff}] $scan_inputs
set_output_delay -clock clk -max [expr {363.6 - $clk_insertion_ss}] $scan_outputs
set_output_delay -clock clk -min [expr {0 - $clk_insertion_ff}] $scan_outputs
set_input_delay -clock apb_pclk -max [expr {4000 + $apb_insertion_ss}] [get_ports {scan_in[8]}]
set_input_delay -clock apb_pclk -min [expr {0 + $apb_insertion_ff}] [get_ports {scan_in[8]}]
set_output_delay -clock apb_pclk -max [expr {4000 - $apb_insertion_ss}] [get_ports {scan_out[8]}]
set_output_delay -clock apb_pclk -min [expr {0 - $apb_insertion_ff}] [get_ports {scan_out[8]}]
