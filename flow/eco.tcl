# ECO on the routed database: the last setup and hold misses at extracted parasitics
source flow/settings.tcl
set start $::build/route/vxu.odb
set corners {slow fast}
set tree_built 1
source flow/setup.tcl
source flow/chains.tcl

# timing on extracted wires
# The extraction rules hold one corner, so both corners read the same parasitics, as the route
# stage's report does.
proc read_extracted {} {
  global rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $::build/eco/vxu.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/eco/vxu.spef
  }
}
read_extracted
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set cells_before [llength [[ord::get_db_block] getInsts]]
puts [format "eco: routed database at setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Only a miss within the margins starts a round, so a clean route passes through unchanged.
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin} {
  remove_fillers
  global_route -start_incremental
  if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
  }
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement
  check_supply
  detailed_route -output_drc $::build/eco/drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::build/eco/antenna.rpt]
  puts "eco: $antennas antenna violations after detailed routing"
  read_extracted
}
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d cells added" $setup_after $hold_after $cells_added]

save_stage 12_eco
write_db $::build/eco/vxu.odb
write_def $::build/eco/vxu.def
write_scan_chains $::build/eco/scan_chains.txt [expr {$clk_chains + $apb_chains}]
set summary [open $::build/eco/summary.txt w]
puts $summary [format "setup_before_ps %.1f" $setup_before]
puts $summary [format "hold_before_ps %.1f" $hold_before]
puts $summary [format "setup_ps %.1f" $setup_after]
puts $summary [format "hold_ps %.1f" $hold_after]
puts $summary "cells_added $cells_added"
close $summary
