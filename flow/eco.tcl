# ECO on the routed database: the last setup and hold misses at extracted parasitics
source flow/settings.tcl
set start $::build/route/vxu.odb
set corners {slow fast}
set tree_built 1
source flow/setup.tcl
source flow/chains.tcl
file delete -force $::build/eco/drc.rpt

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
# Violations that the router leaves beside a pin
# The cells that a violation names move four sites east, the legalizer makes room, and the nets of
# every cell that moved are routed again, up to three times. The 1.1 GHz grade of release 1.4 left
# two end-of-line spacing faults on M2 at a flip-flop's pin, which a second route of the same net
# alone did not clear.
proc violation_objects {drc_file kind} {
  set found {}
  if {![file exists $drc_file]} {
    return $found
  }
  set report [open $drc_file]
  foreach line [split [read $report] \n] {
    foreach {match name} [regexp -all -inline "$kind:(\\S+)" $line] {
      set name [string map {\\ ""} $name]
      if {$kind eq "net"} {
        set object [[ord::get_db_block] findNet $name]
      } else {
        set object [[ord::get_db_block] findInst $name]
      }
      if {$object ne "NULL" && [lsearch -exact $found $object] < 0} {
        lappend found $object
      }
    }
  }
  close $report
  return $found
}

# A violation at a macro's pin: the macro stays, and the nets of its pins within a micron of the
# violation are routed again with the violating net, so that the router can take other tracks for
# the pin's neighbours. In the derivative's first layout one read-data pin of copy A's upper macro
# kept three faults against the macro's supply stripe through the router's own rounds.
proc nets_beside_macro_violations {drc_file} {
  set found {}
  if {![file exists $drc_file]} {
    return $found
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $drc_file]
  set text [read $report]
  close $report
  foreach {match names x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    foreach {inst_match name} [regexp -all -inline {inst:(\S+)} $names] {
      set inst [$block findInst [string map {\\ ""} $name]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set box [$iterm getBBox]
        if {[$box yMax] / double($dbu) < $y0 - 1.0 || [$box yMin] / double($dbu) > $y1 + 1.0} continue
        if {[lsearch -exact $found $net] < 0} {
          lappend found $net
        }
      }
    }
  }
  return $found
}

set drc_file [expr {[file exists $::build/eco/drc.rpt] ? "$::build/eco/drc.rpt" : "$::build/route/drc.rpt"}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  set nets [violation_objects $drc_file net]
  foreach net [nets_beside_macro_violations $drc_file] {
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  # A macro in a violation keeps its place, and only the nets are routed again.
  set insts [lmap inst [violation_objects $drc_file inst] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]
  if {[llength $nets] + [llength $insts] == 0} break
  puts "eco: room for [llength $insts] cells and new routes at the router's violations, round $round"
  remove_fillers
  global_route -start_incremental
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 4 * round($site_width * $dbu)}] $y
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict get $places [$inst getName]] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement
  set drc_file $::build/eco/drc.rpt
  detailed_route -output_drc $drc_file -verbose 1
  read_extracted
}
set report [open $drc_file]
set violations [llength [lsearch -all [split [read $report] \n] {violation type*}]]
close $report
puts "eco: $violations router violations left"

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
puts $summary "drc $violations"
close $summary
