# Outline and rows, fixed at RTL freeze, and the utilization that the synthesized cells give it
source flow/settings.tcl
set start $netlist
source flow/setup.tcl

# measured area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set scan_twin $scan_master_map
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set twin [[ord::get_db] findMaster $scan_twin($name)]
    set scan_extra [expr {$scan_extra + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# The outline was sized at RTL freeze for the target utilization at 1.5:1 and stays as it was
# frozen; the shorter-outline derivative keeps its width. The core that the cells of this netlist
# would call for is only reported.
set macro [[ord::get_db] findMaster $macro_master]
set channel_area [expr {[llength $column_order] * $macro_channel * [llength $stack_order] * [$macro getHeight] / double($dbu)}]
set grown_area [expr {($cell_area + $scan_extra) * (1.0 + $cell_growth)}]
set core_area [expr {($grown_area - $channel_density * $channel_area) / $target_utilization + $channel_area + $macro_area}]
set rows $core_rows
set sites $frozen_sites
set frozen_area [expr {$rows * $row_height * $sites * $site_width}]
puts [format "floorplan: cells %.1f um2, scan %.1f um2, grown %.1f um2, macros %.1f um2, channels %.1f um2, core %d sites x %d rows (%.2f x %.2f um), %.0f um2 where the target utilization asks for %.0f um2" \
  $cell_area $scan_extra $grown_area $macro_area $channel_area $sites $rows [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  $frozen_area $core_area]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_layout_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

check_endpoints

save_stage 1_floorplan
