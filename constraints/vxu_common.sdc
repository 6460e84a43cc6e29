# Lousada-VXU constraints for both modes, in ps and fF; vxu_func.sdc or vxu_shift.sdc sets sdc_mode first

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# clk: 1.0 GHz in functional mode unless the speed grade's file sets func_period (ps) first
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} elseif {[info exists func_period]} {
  set clk_period $func_period
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]

# apb_pclk
set apb_period 10000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# uncertainty and tree
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro comes with a typical view only, so its delays get 10% either way. The
# four-thread derivative has the 128-word macro.
set sram_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# clk to apb_pclk crossings
# The two clocks are asynchronous. Every crossing goes through a two-stage synchronizer or is
# held data behind a synchronized handshake, so it is bounded by one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take care of the sampling.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# test mode
if {$sdc_mode eq "shift"} {
  # Shift mode: every scan flip-flop takes its scan input and the clock gates are held open.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode bypasses both reset synchronizers, so the tester drives the resets directly.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional mode holds scan_en low. The layout flow sets scan_enable_free so that the shift
  # paths are still placed, buffered and repaired for hold.
  if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
  }
  # Functional mode keeps the reset synchronizers in the reset paths.
  set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
if {$sdc_mode eq "shift"} {
  set issue_budget [expr {0.4 * $clk_period}]
  set west_output_budget [expr {0.4 * $clk_period}]
  set load_budget [expr {0.4 * $clk_period}]
  set store_budget [expr {0.4 * $clk_period}]
} else {
  set issue_budget 450
  set west_output_budget 400
  set load_budget 500
  set store_budget 500
}
set apb_budget [expr {0.4 * $apb_period}]
set scan_budget [expr {0.4 * $clk_period}]
set scan_apb_budget [expr {0.4 * $apb_period}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# asynchronous resets
# rst_n and apb_presetn are asynchronous and enter two-stage synchronizers (bypassed in test mode).
# The wire to them is bounded by one clk period, and hold has no meaning for them.
set reset_ports [get_ports {rst_n apb_presetn}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# issue unit, west edge
set issue_inputs [get_ports {issue_valid issue_opcode[*] issue_thread* issue_src1[*] issue_src2[*] issue_src3[*] issue_dst[*] issue_restart}]
set_input_delay {*}$clk_outside -max $issue_budget $issue_inputs
set_input_delay {*}$clk_outside -min 0 $issue_inputs
set_output_delay {*}$clk_outside -max $west_output_budget [get_ports issue_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports issue_ready]

# completion and retry, west edge
set west_outputs [get_ports {complete_valid complete_thread* complete_status[*] retry_valid}]
set_output_delay {*}$clk_outside -max $west_output_budget $west_outputs
set_output_delay {*}$clk_outside -min 0 $west_outputs

# load data, south edge
set load_inputs [get_ports {load_valid load_data[*] load_parity[*]}]
set_input_delay {*}$clk_outside -max $load_budget $load_inputs
set_input_delay {*}$clk_outside -min 0 $load_inputs

# store data, north edge
set store_outputs [get_ports {store_valid store_data[*] store_parity[*]}]
set_output_delay {*}$clk_outside -max $store_budget $store_outputs
set_output_delay {*}$clk_outside -min 0 $store_outputs

# APB, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan, west edge; chain 8 is the apb_pclk chain
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
set_input_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
