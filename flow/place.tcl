# Timing-driven placement from the scan database, repair and the slow-corner report
source flow/settings.tcl
set start $flow_dir/6_scan.odb
source flow/setup.tcl

global_placement -timing_driven {*}$place_options -skip_initial_place -density $place_density

# The partial blockages over the macro channels steer global placement only. The legalizer and
# check_placement take them as hard, so they are removed before the first buffer is placed.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# repair
# REVISION's tie cells stay one a bit, so that a metal-only change can flip any bit alone. Repair
# otherwise lets neighbouring ties serve each other's loads: 17 of the derivative's 32 went in its
# first placement, and the block's layouts of release 1.4 share one TIELO among bits 11 to 15 and
# another among bits 17 to 23.
set_dont_touch [get_cells {u_apb.u_revision.*}]
buffer_ports
repair_design
repair_timing -setup
source flow/ties.tcl
share_macro_ties $macro_master $tie_group_size $tie_group_span

# SRAM clock gates beside their macros
# Placement puts each SRAM port's clock gate near the logic of its enable, far from the macro, and
# the gate then drives a long wire to the clock pin. The gates stand beside the pins instead, and
# the enable takes the long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  foreach pin {rclk wclk} {
    set driver [[[$macro findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "place: [$macro getName]/$pin is not driven by a clock gate"
    }
    lassign [[$macro findITerm $pin] getAvgXY] found pin_x pin_y
    set gate [$driver getInst]
    $gate setLocation [expr {$pin_x - int(($macro_halo + 1.5) * $dbu) - [[$gate getMaster] getWidth]}] $pin_y
    $gate setPlacementStatus PLACED
  }
}
# spare cells after global placement, legalized with the rest and then fixed
source flow/spares.tcl
insert_spares
detailed_placement
fix_spares
improve_placement
estimate_parasitics -placement

# legality, supplies and constraints of the placed netlist
# Every cell added since the grid was built gets the supply rules again before the check.
global_connect
check_placement
check_macros
check_supply
check_power_grid -net VDD
check_power_grid -net VSS
check_endpoints

save_stage 7_place
write_db $::build/place/vxu.odb
write_def $::build/place/vxu.def
write_verilog -remove_cells [list $tap_master] $::build/place/vxu.v
source flow/chains.tcl
write_scan_chains $scan_chain_file [expr {$clk_chains + $apb_chains}]

# slow-corner report, functional mode
# The report holds scan_en low as the functional mode does; placement above also timed the shift paths.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $::build/place/timing.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 >> $::build/place/timing.rpt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 1 > $::build/place/endpoints.rpt
report_late_registers $::build/place/late_registers.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/place/electrical.rpt

# worst paths by endpoint, with their logic depth and the modules at each end
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set instance [file dirname $name]
  set last [string last . $instance]
  expr {$last < 0 ? "top" : [string range $instance 0 [expr {$last - 1}]]}
}
set worst {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
  set points [get_property $path points]
  set cells 0
  set buffers 0
  # A path that starts at a clock pin starts with its register's or macro's own output.
  set launched [expr {[string first / [get_full_name [get_property [lindex $points 0] pin]]] < 0}]
  foreach point $points {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
    if {!$launched} {
      set launched 1
      continue
    }
    incr cells
    if {[regexp {^(BUF|INV)} [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]]} {
      incr buffers
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lappend worst [list [get_property $path slack] $cells $buffers [get_full_name $start] [get_full_name $end] \
    [module_of $start] [module_of $end]]
}
set report [open $::build/place/worst_paths.tsv w]
puts $report "slack_ps\tcells\tbuffers\tstart\tend\tstart_module\tend_module"
foreach row [lrange [lsort -real -index 0 $worst] 0 19] {
  puts $report [join [lreplace $row 0 0 [format %.1f [lindex $row 0]]] \t]
}
close $report

# worst setup slack at the registers, macros and output ports of each unit
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
set report [open $::build/place/worst_by_module.tsv w]
puts $report "end_module\tslack_ps\tstart\tend"
set units [lsort -unique [lmap cell [get_cells u_*] { lindex [split [get_full_name $cell] .] 0 }]]
foreach unit [concat $units ports] {
  if {$unit eq "ports"} {
    set ends [all_outputs]
  } else {
    set ends [get_cells $unit.*]
  }
  set path [worst_path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to $ends]]
  if {$path eq ""} continue
  puts $report [format "%s\t%.1f\t%s\t%s" $unit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# figures for the run table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set flops 0
set gates 0
set cell_area 0.0
set by_module [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name eq $tap_master} continue
  incr cells
  set module [lindex [split [$inst getName] .] 0]
  dict incr by_module [expr {$module eq [$inst getName] ? "top" : $module}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $::build/place/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
foreach module [lsort [dict keys $by_module]] {
  puts $summary "cells_$module [dict get $by_module $module]"
}
close $summary
report_design_area

# Congestion estimate on the placed database; nothing of it is saved with the placement.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::build/place/congestion.rpt
set route_messages [utl::redirectStringEnd]
puts -nonewline $route_messages
set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $route_messages] end]
set summary [open $::build/place/summary.txt a]
puts $summary "overflow $overflow"
close $summary
