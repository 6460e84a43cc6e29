# Timing-driven placement from the scan database, repair and the slow-corner report
source flow/settings.tcl
set start $flow_dir/6_scan.odb
source flow/setup.tcl

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# repair
buffer_ports
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

save_stage 7_place
write_db build/place/vxu.odb
write_def build/place/vxu.def
write_verilog -remove_cells [list $tap_master] build/place/vxu.v
source flow/chains.tcl
write_scan_chains $scan_chain_file [expr {$clk_chains + $apb_chains}]

# slow-corner report, functional mode
# The report holds scan_en low as the functional mode does; placement above also timed the shift paths.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/place/timing.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 >> build/place/timing.rpt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 1 > build/place/endpoints.rpt
report_failing_paths -format tsv -slack_max 50 -max_count 100 -file build/place/late_registers.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/place/electrical.rpt

# figures for the run table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open build/place/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
close $summary
report_design_area
