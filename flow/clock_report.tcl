# Clock insertion delay and skew at every register and SRAM clock pin, one corner a session
# (the environment gives report_db, report_corner and report_file)
source flow/settings.tcl
set start $::env(report_db)
set corners $::env(report_corner)
set tree_built 1
source flow/setup.tcl

# Routed stages are timed on extracted wires, earlier ones on placement.
if {[info exists ::env(report_extracted)] && $::env(report_extracted)} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef [file rootname $::env(report_file)].spef
  read_spef [file rootname $::env(report_file)].spef
} else {
  estimate_parasitics -placement
}

# sinks by kind: ungated and gated registers, SRAM clock pins
proc sink_kind {pin} {
  set inst [get_cells -of_objects $pin]
  if {[get_property [get_property $inst liberty_cell] name] eq $::macro_master} {
    return sram
  }
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return ungated
    }
    set cell [get_property [get_property [get_cells -of_objects $driver] liberty_cell] name]
    if {[string match ICG* $cell]} {
      return gated
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ungated
    }
  }
}

set report [open $::env(report_file) w]
puts $report "corner\tclock\tkind\tsinks\tinsertion_min_ps\tinsertion_max_ps\tskew_ps\tverdict\tearliest\tlatest"
foreach clock {clk apb_pclk} {
  set all {}
  set by_kind [dict create]
  set sinks [all_registers -clock_pins -clock $clock]
  if {$clock eq "clk"} {
    set sinks [lsort -unique [concat $sinks [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name =~ *clk"]]]
  }
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} continue
    set entry [list $arrival [get_full_name $pin]]
    lappend all $entry
    dict lappend by_kind [sink_kind $pin] $entry
  }
  dict set by_kind all $all
  foreach kind {all ungated gated sram} {
    if {![dict exists $by_kind $kind]} continue
    set sorted [lsort -real -index 0 [dict get $by_kind $kind]]
    lassign [lindex $sorted 0] low early
    lassign [lindex $sorted end] high late
    set verdict [expr {$high <= $max_insertion && $high - $low <= $max_skew ? "pass" : "fail"}]
    puts $report [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s" $corners $clock $kind [llength $sorted] \
      $low $high [expr {$high - $low}] $verdict $early $late]
  }
}
close $report
