# Metal-only change on a routed base: a patch rewires spare and tie cells, and only the nets that
# it touched are routed again. No cell is added, moved or resized, and no fill cell moves.
source flow/settings.tcl
set start $::env(eco_base)
set patch_file $::env(eco_patch)
set out_dir $::env(eco_out)
set corners {slow fast}
set tree_built 1
source flow/setup.tcl
source flow/chains.tcl
file mkdir $out_dir

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# the patch
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
set created 0
set moved 0
set patch [open $patch_file]
set lines [split [read $patch] \n]
close $patch
# new nets first, since a pin may be moved onto a net before the line that names its driver
foreach line $lines {
  set line [string trim [lindex [split $line #] 0]]
  if {[lindex $line 0] ne "net"} continue
  set name [lindex $line 1]
  if {[$block findNet $name] ne "NULL"} {
    error "metal_eco: net $name is in the base already"
  }
  odb::dbNet_create $block $name
  incr created
}
foreach line $lines {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  switch -- [lindex $line 0] {
    net {}
    connect {
      lassign $line verb inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "metal_eco: no cell $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "metal_eco: no pin $inst_name/$pin_name or net $net_name"
      }
      touch [$iterm getNet]
      touch $net
      # spares and their tie nets are kept from repair, which also bars this edit
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr moved
    }
    default {
      error "metal_eco: unread patch line: $line"
    }
  }
}
puts "metal_eco: $created nets created, $moved pins moved, [llength $touched] nets touched"
set touched_file [open $out_dir/nets_touched.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file

# nothing placed may have changed
foreach inst [$block getInsts] {
  set was [dict get $places [$inst getName]]
  if {$was ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    error "metal_eco: [$inst getName] changed"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "metal_eco: the number of cells changed"
}

# routes of the touched nets
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set report [open $out_dir/drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] {violation type*}]]
close $report
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "metal_eco: $violations router violations, $antennas antenna violations"

# timing on extracted wires, both corners
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/vxu.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/vxu.spef
}
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $out_dir/timing.rpt
set eco_pins {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend eco_pins [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -through [lsort -unique [concat {*}$eco_pins]] -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out_dir/timing_changed.rpt
report_checks -path_delay min -through [lsort -unique [concat {*}$eco_pins]] -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $out_dir/timing_changed.rpt
set changed_setup 1e30
set changed_hold 1e30
foreach path [find_timing_paths -path_delay max -through [lsort -unique [concat {*}$eco_pins]] -group_path_count 1 -sort_by_slack] {
  set changed_setup [expr {min($changed_setup, [get_property $path slack])}]
}
foreach path [find_timing_paths -path_delay min -through [lsort -unique [concat {*}$eco_pins]] -group_path_count 1 -sort_by_slack] {
  set changed_hold [expr {min($changed_hold, [get_property $path slack])}]
}
unset_case_analysis [get_ports scan_en]
# a patch that moves only tie loads changes no timed path
proc slack_text {slack} {
  expr {$slack > 1e29 ? "no timed path" : [format "%.1f ps" $slack]}
}
puts "metal_eco: setup [slack_text $setup], hold [slack_text $hold]; through the changed nets setup\
  [slack_text $changed_setup], hold [slack_text $changed_hold]"

# Scan steps that the patch made or changed: hold into each scan input on a changed net, with
# scan_en free, at the fast corner.
set scan_pins {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_pins [get_pins [[$iterm getInst] getName]/SI]
    }
  }
}
set scan_hold 1e30
if {[llength $scan_pins] > 0} {
  report_checks -path_delay min -corner fast -to $scan_pins -group_path_count [llength $scan_pins] -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $out_dir/timing_scan.rpt
  foreach path [find_timing_paths -path_delay min -corner fast -to $scan_pins -group_path_count [llength $scan_pins] -endpoint_path_count 1] {
    set scan_hold [expr {min($scan_hold, [get_property $path slack])}]
  }
  puts [format "metal_eco: hold into the %d changed scan inputs at the fast corner %.1f ps" [llength $scan_pins] $scan_hold]
}

check_placement
check_supply
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/vxu.odb
write_def $out_dir/vxu.def
write_scan_chains $out_dir/scan_chains.txt [expr {$clk_chains + $apb_chains}]
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out_dir/vxu.v
set summary [open $out_dir/summary.txt w]
puts $summary "nets_created $created"
puts $summary "pins_moved $moved"
puts $summary "nets_touched [llength $touched]"
puts $summary "drc $violations"
puts $summary "antennas $antennas"
puts $summary [format "setup_ps %.1f" $setup]
puts $summary [format "hold_ps %.1f" $hold]
puts $summary "changed_setup [slack_text $changed_setup]"
puts $summary "changed_hold [slack_text $changed_hold]"
if {[llength $scan_pins] > 0} {
  puts $summary [format "scan_hold_fast_ps %.1f" $scan_hold]
}
close $summary
if {$violations > 0 || $antennas > 0} {
  error "metal_eco: $violations router violations and $antennas antenna violations left"
}
