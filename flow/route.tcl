# Global route, repair on global routes, fill, detailed route
source flow/settings.tcl
set start $::build/cts/vxu.odb
set corners {slow fast}
set tree_built 1
source flow/setup.tcl
source flow/chains.tcl

# global route
# Overflow counts against the capacity less the platform's adjustment for the detailed router's
# losses. A route that overflows the real tracks, or ends far from timing, is saved for diagnosis
# and stops the stage here.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::build/route/congestion.rpt
set route_messages [utl::redirectStringEnd]
puts -nonewline $route_messages
set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $route_messages] end]
if {[info commands overflow_within_tracks] eq ""} {
  proc overflow_within_tracks {messages} {
    return 0
  }
}
set within_tracks [overflow_within_tracks $route_messages]
puts "route: global route overflow $overflow over the adjusted capacity, [expr {$within_tracks ? "none" : "some"} ] over the real tracks"
if {$overflow > 0 && !$within_tracks} {
  save_stage 10_global_route
  error "route: overflow beyond the real tracks, see $::build/route/congestion.rpt"
}

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup {*}[setup_repair_options $setup_margin $setup_repair_few_cells]
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "route: on global routes setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
save_stage 10_global_route

# A height trial of the shorter outline stops here, with the figures on which the height is judged.
if {[from_make VXU_ROUTE_STOP ""] eq "global"} {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $::build/route/global_timing.rpt
  write_summary $::build/route/global_summary.txt
  set summary [open $::build/route/global_summary.txt a]
  puts $summary "overflow $overflow"
  close $summary
  exit
}
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  error "route: timing too far from met to start detailed routing"
}

# antennas, fill and supplies
if {[check_antennas -report_file $::build/route/antenna_global.rpt] > 0} {
  error "route: antenna violations on global routes, see $::build/route/antenna_global.rpt"
}
filler_placement $fill_cells
global_connect
check_placement
check_supply

# detailed route
detailed_route -output_drc $::build/route/drc.rpt -verbose 1
set antennas [check_antennas -report_file $::build/route/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# The router's patches go with the database, so it is written before extraction.
save_stage 11_route
write_db $::build/route/vxu.odb
write_def $::build/route/vxu.def
# Hold repair before routing can add inverting cells on scan paths, so the chains are traced again.
write_scan_chains $::build/route/scan_chains.txt [expr {$clk_chains + $apb_chains}]

# timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $::build/route/vxu.spef
read_spef $::build/route/vxu.spef
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $::build/route/timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 >> $::build/route/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/route/electrical.rpt
report_late_registers $::build/route/late_registers.tsv
write_summary $::build/route/summary.txt
set summary [open $::build/route/summary.txt a]
puts $summary "overflow $overflow"
puts $summary "drc [llength [lsearch -all [split [read [open $::build/route/drc.rpt]] \n] {violation type*}]]"
puts $summary "antennas $antennas"
close $summary
