# Setup paths of a layout at the slow corner by class, on extracted parasitics
# Times one layout against the grade's functional constraints (sdc_func from settings.tcl) and lists
# the worst path to every clk endpoint whose slack is under grade_paths_limit ps, with its class and
# cells, then counts, worst slack and cells per path by class. Used for the 1.1 GHz grade's
# baseline: the 1.0 GHz layout timed at 909 ps.
source flow/settings.tcl
set layout_def [expr {[info exists ::env(grade_paths_def)] ? $::env(grade_paths_def) : "$::build/final/vxu.def"}]
set spef [expr {[info exists ::env(grade_paths_spef)] ? $::env(grade_paths_spef) : "$::signoff_dir/parasitics/SS.spef"}]
set out [expr {[info exists ::env(grade_paths_out)] ? $::env(grade_paths_out) : "$::build/reports/grade_paths"}]
set limit_ps [expr {[info exists ::env(grade_paths_limit)] ? $::env(grade_paths_limit) : 0.0}]
foreach input [list $layout_def $spef] {
  if {![file exists $input]} {
    error "grade_paths: no file $input"
  }
}
file mkdir $out

# slow corner, as the sign-off command times it: the DEF, the grade's SDC with the clocks
# propagated and scan_en held low, the extracted parasitics, and two inputs on one net timed apart
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $libs {
  read_liberty $lib
}
read_def $layout_def
proc time_tied_inputs_apart {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
time_tied_inputs_apart

# Any warning while the SDC or the SPEF is read means a command or a net that was dropped.
set ::clock_tree_built 1
utl::redirectStringBegin
set read_failed [catch {
  read_sdc $sdc_func
  read_spef $spef
} read_error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$read_failed} {
  error "grade_paths: $read_error"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|not found}]
if {[llength $warnings] > 0} {
  error "grade_paths: the SDC and SPEF gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set_cmd_units -time ps
set period [format %.0f [get_property [get_clocks clk] period]]
puts "grade_paths: clk period $period ps, paths under $limit_ps ps, $sdc_func, $layout_def, $spef"

# class of a path, from its ends; the first rule that matches names it
proc path_class {start end start_clock end_clock} {
  set start_cell [get_cells -quiet -of_objects $start]
  set end_cell [get_cells -quiet -of_objects $end]
  set start_name [expr {$start_cell eq "" ? "" : [get_full_name $start_cell]}]
  set end_name [expr {$end_cell eq "" ? "" : [get_full_name $end_cell]}]
  set end_master [expr {$end_cell eq "" ? "" : [get_property $end_cell ref_name]}]
  set start_master [expr {$start_cell eq "" ? "" : [get_property $start_cell ref_name]}]
  if {$start_clock ne $end_clock} {
    return "APB crossings"
  }
  if {$start_name eq "" || $end_name eq ""} {
    return "port paths"
  }
  if {[string match ICG* $end_master]} {
    return "clock-gate enables"
  }
  if {[string match fakeregfile* $start_master]} {
    return "SRAM reads"
  }
  if {[string match u_wfile.* $start_name]} {
    return "working-file read ports"
  }
  if {[string match u_adder.* $end_name]} {
    if {[string match u_adder.* $start_name]} {
      return "add pipe, inside"
    }
    return "add pipe, from [lindex [split $start_name .] 0]"
  }
  if {[string match u_permute.* $start_name] || [string match u_permute.* $end_name]} {
    return "permute pipe and parity prediction"
  }
  set start_unit [lindex [split $start_name .] 0]
  set end_unit [lindex [split $end_name .] 0]
  return "other: $start_unit to $end_unit"
}

# worst path to each endpoint under the limit
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit_ps]
set rows {}
foreach path_end $path_ends {
  set end_pin [$path_end pin]
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set slack [sta::time_sta_ui [$path_end slack]]
  set start_clock [get_full_name [get_property $path_end startpoint_clock]]
  set end_clock [get_full_name [get_property $path_end endpoint_clock]]
  # cells on the path (the output pins after the launching one), and the wire's part of the delay:
  # the arrival gained from each driver to the input pin that it drives
  set cells 0
  set wire 0.0
  set previous ""
  set points [get_property $path_end points]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      incr cells
    } elseif {$previous ne ""} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set wire_pct [expr {$delay > 0 ? 100.0 * $wire / $delay : 0.0}]
  if {[get_cells -quiet -of_objects $start_pin] ne ""} {
    incr cells -1
  }
  set class [path_class $start_pin $end_pin $start_clock $end_clock]
  lappend rows [list $class $slack $cells [format %.1f $wire_pct] [get_full_name $start_pin] [get_full_name $end_pin]]
}

set table [open $out/paths.tsv w]
puts $table "class\tslack_ps\tcells\twire_pct\tstartpoint\tendpoint"
foreach row [lsort -real -index 1 $rows] {
  puts $table [join [list [lindex $row 0] [format %.1f [lindex $row 1]] {*}[lrange $row 2 end]] \t]
}
close $table

# by class: endpoints, worst slack, cells per path (least, median, most), mean wire share
set classes [dict create]
foreach row $rows {
  dict lappend classes [lindex $row 0] $row
}
set summary [open $out/classes.txt w]
set heading [format "%-40s %9s %10s %7s %7s %7s %9s" class endpoints "worst ps" "cells" median most "wire %"]
puts $summary "Setup endpoints under $limit_ps ps at SS, clk at $period ps ([llength $rows] endpoints)"
puts $summary $heading
foreach class [lsort [dict keys $classes]] {
  set members [dict get $classes $class]
  set slacks [lsort -real [lmap row $members {lindex $row 1}]]
  set cells [lsort -integer [lmap row $members {lindex $row 2}]]
  set wires [lmap row $members {lindex $row 3}]
  set wire_mean [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}]
  puts $summary [format "%-40s %9d %10.1f %7d %7d %7d %9.1f" $class [llength $members] [lindex $slacks 0] \
    [lindex $cells 0] [lindex $cells [expr {[llength $cells] / 2}]] [lindex $cells end] $wire_mean]
}
close $summary
set worst [report_worst_slack -max -digits 1]
puts "grade_paths: [llength $rows] endpoints under $limit_ps ps, in $out"
