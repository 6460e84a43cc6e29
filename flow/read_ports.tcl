# Setup slack of the working file's four read ports at the slow corner, on extracted parasitics
source flow/settings.tcl
set layout_def [expr {[info exists ::env(read_ports_def)] ? $::env(read_ports_def) : "$::build/final/vxu.def"}]
set spef [expr {[info exists ::env(read_ports_spef)] ? $::env(read_ports_spef) : "$::signoff_dir/parasitics/SS.spef"}]
set result [expr {[info exists ::env(read_ports_file)] ? $::env(read_ports_file) : "$::build/reports/read_ports.txt"}]
foreach input [list $layout_def $spef] {
  if {![file exists $input]} {
    error "read_ports: no file $input"
  }
}

# slow corner, as the sign-off command times it: the final DEF, the committed SDC with the clocks
# propagated and scan_en held low, and the extracted parasitics
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $libs {
  read_liberty $lib
}
read_def $layout_def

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
  error "read_ports: $read_error"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|not found}]
if {[llength $warnings] > 0} {
  error "read_ports: the SDC and SPEF gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set_cmd_units -time ps

package require json
set near_ps 50.0

# read ports: number, name, capturing registers, select registers
set ports {
  1 "operand A" u_operand.operand_a_q* {u_operand.os_select_a_q* u_operand.os_hit_q*}
  2 "operand B" u_operand.operand_b_q* {u_operand.os_select_b_q* u_operand.os_hit_q*}
  3 "operand C" u_operand.operand_c_q* {u_operand.os_select_c_q* u_operand.os_hit_q*}
  4 "retirement" u_retire.word_q* {u_retire.head_q* u_retire.staged_q*}
}
set storage [get_cells -quiet u_wfile.gen_entry*.data_q*]
if {[llength $storage] == 0} {
  error "read_ports: no entry storage registers u_wfile.gen_entry*.data_q*"
}

# output of a script as a string; the redirection ends before any error is passed on
proc capture {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    error "read_ports: $message\n$text"
  }
  return $text
}

# Names hold brackets, which a get_pins pattern would read as a character class.
proc exact_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "read_ports: no pin $name"
  }
  return $pin
}

# The timer's JSON report gives every pin of the path with its arrival and place, in seconds and metres.
proc worst_path {label from to} {
  set text [capture {report_checks -path_delay max -from $from -to $to -group_path_count 1 -format json}]
  if {[catch {json::json2dict $text} report]} {
    error "read_ports: $label gave a path report that does not parse: $report"
  }
  set checks [expr {[dict exists $report checks] ? [dict get $report checks] : {}}]
  if {[llength $checks] != 1} {
    error "read_ports: $label has [llength $checks] worst paths, expected 1"
  }
  return [lindex $checks 0]
}

# figures of one path: delay from the launching clock pin, wire share, cells, widest fan-out, distance
proc path_figures {label check} {
  foreach key {startpoint endpoint slack source_clock_path source_path} {
    if {![dict exists $check $key]} {
      error "read_ports: $label path report has no $key"
    }
  }
  set points [dict get $check source_path]
  set clock_points [dict get $check source_clock_path]
  if {[llength $points] < 2 || [llength $clock_points] == 0} {
    error "read_ports: $label path has [llength $points] data and [llength $clock_points] clock points"
  }
  set launch [dict get [lindex $clock_points end] arrival]
  set arrival [dict get [lindex $points end] arrival]
  set delay [expr {($arrival - $launch) * 1e12}]

  set wire 0.0
  set cells 0
  set widest 0
  set widest_pin ""
  set previous ""
  foreach point $points {
    set pin [exact_pin [dict get $point pin]]
    set time [expr {[dict get $point arrival] * 1e12}]
    set direction [get_property $pin direction]
    if {$direction eq "input" && $previous ne ""} {
      set wire [expr {$wire + $time - $previous}]
    } elseif {$direction eq "output"} {
      set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      if {$fanout > $widest} {
        set widest $fanout
        set widest_pin [get_full_name $pin]
      }
      incr cells
    } else {
      error "read_ports: $label path pin [get_full_name $pin] is $direction"
    }
    set previous $time
  }
  # the launching register's own output is not a cell of the path
  incr cells -1

  set first [lindex $points 0]
  set last [lindex $points end]
  set start_xy [list [expr {[dict get $first x] * 1e6}] [expr {[dict get $first y] * 1e6}]]
  set end_xy [list [expr {[dict get $last x] * 1e6}] [expr {[dict get $last y] * 1e6}]]
  set distance [expr {abs([lindex $end_xy 0] - [lindex $start_xy 0]) + abs([lindex $end_xy 1] - [lindex $start_xy 1])}]
  dict create slack [expr {[dict get $check slack] * 1e12}] \
    start [get_full_name [get_cells -of_objects [exact_pin [dict get $check startpoint]]]] \
    end_pin [exact_pin [dict get $check endpoint]] \
    end [get_full_name [get_cells -of_objects [exact_pin [dict get $check endpoint]]]] \
    delay $delay wire $wire cells $cells widest $widest widest_pin $widest_pin \
    distance $distance start_xy [lmap value $start_xy {format %.1f $value}] end_xy [lmap value $end_xy {format %.1f $value}]
}

# worst path and the paths within near_ps of it, from one group of registers to the port's
proc port_paths {label from to} {
  global near_ps
  set figures [path_figures $label [worst_path $label $from $to]]
  set limit [expr {[dict get $figures slack] + $near_ps}]
  set near [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint -slack_max $limit]
  if {[llength $near] == 0} {
    error "read_ports: $label lost its worst path when searched again"
  }
  set endpoints [dict create]
  set starts [dict create]
  set pairs [dict create]
  set least 1e30
  foreach path_end $near {
    set end [get_full_name [$path_end pin]]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    dict set endpoints $end 1
    dict set starts $start 1
    dict set pairs "$start $end" 1
    set least [expr {min($least, [sta::time_sta_ui [$path_end slack]])}]
  }
  if {abs($least - [dict get $figures slack]) > 0.1} {
    error "read_ports: $label worst slack [dict get $figures slack] ps in the path report, $least ps in the search"
  }
  dict set figures near [dict size $pairs]
  dict set figures near_paths [llength $near]
  dict set figures near_starts [dict size $starts]
  dict set figures near_endpoints [dict size $endpoints]
  return $figures
}

proc table_row {port name figures} {
  format "%-4s %-10s %8.1f %8.1f %5d %8.1f %6d %6d %6d %6d %7d %7.1f  %s -> %s" $port $name \
    [dict get $figures slack] [dict get $figures delay] [dict get $figures cells] \
    [expr {100.0 * [dict get $figures wire] / [dict get $figures delay]}] [dict get $figures widest] \
    [dict get $figures near] [dict get $figures near_starts] [dict get $figures near_endpoints] \
    [dict get $figures near_paths] [dict get $figures distance] [dict get $figures start] [dict get $figures end]
}

# SRAM read enables
# Each copy's read clock gate is enabled only when the working-file lookup misses, so the enable
# runs from the issue register and the entries' tags through the lookup's compare to the gate.
# Its check is against the gate's own clock pin, which the tree reaches ahead of the registers.
set enable_rows {}
set newest [get_cells -quiet u_wfile.gen_entry*.newest_q*]
if {[llength $newest] == 0} {
  error "read_ports: no newest bits u_wfile.gen_entry*.newest_q*"
}
# A path search frees the paths of the one before, so each figure is read before the next search.
foreach pin [lsort [lmap gate_pin [get_pins -quiet u_regfile.u_copy_*.u_sram_*.u_read_gate.u_icg/ENA] { get_full_name $gate_pin }]] {
  set worst [find_timing_paths -path_delay max -to [exact_pin $pin] -group_path_count 1]
  if {[llength $worst] != 1} {
    error "read_ports: the read enable $pin has [llength $worst] worst paths, expected 1"
  }
  set slack [get_property [lindex $worst 0] slack]
  set start [get_full_name [get_property [lindex $worst 0] startpoint]]
  set lookup [find_timing_paths -path_delay max -from $newest -to [exact_pin $pin] -group_path_count 1]
  if {[llength $lookup] != 1} {
    error "read_ports: the read enable $pin has [llength $lookup] paths from the lookup, expected 1"
  }
  lappend enable_rows [format "%-48s %8.1f %10.1f  %s" $pin $slack [get_property [lindex $lookup 0] slack] $start]
}
if {[llength $enable_rows] != 9} {
  error "read_ports: [llength $enable_rows] SRAM read gates, expected 9"
}

set header [format "%-4s %-10s %8s %8s %5s %8s %6s %6s %6s %6s %7s %7s  %s" port name slack_ps delay_ps cells wire_pct fanout \
  pairs starts ends paths dist_um "start -> end"]
set storage_rows {}
set select_rows {}
set details {}
foreach {port name capture select} $ports {
  set capture_pins [get_pins -quiet -of_objects [get_cells -quiet $capture] -filter "lib_pin_name == D"]
  if {[llength $capture_pins] == 0} {
    error "read_ports: port $port has no capturing registers $capture"
  }
  set select_cells [get_cells -quiet $select]
  if {[llength $select_cells] == 0} {
    error "read_ports: port $port has no select registers $select"
  }

  set from_storage [port_paths "port $port from the entry storage" $storage $capture_pins]
  lappend storage_rows [table_row $port $name $from_storage]
  set from_select [port_paths "port $port from its select registers" $select_cells $capture_pins]
  lappend select_rows [table_row $port $name $from_select]

  foreach {origin figures} [list "the entry storage" $from_storage "its select registers" $from_select] {
    set start_inst [sta::find_instance [dict get $figures start]]
    set report [capture {
      report_checks -path_delay max -from $start_inst -to [dict get $figures end_pin] -fields {fanout cap slew input_pins} -digits 1
      report_net -digits 1 [get_full_name [get_nets -of_objects [exact_pin [dict get $figures widest_pin]]]]
    }]
    lappend details "port $port ($name), worst path from $origin, start at [dict get $figures start_xy] um, end at [dict get $figures end_xy] um" \
      $report
  }
  puts "read_ports: port $port [format %.1f [dict get $from_storage slack]] ps from the storage, [format %.1f [dict get $from_select slack]] ps from the select"
}

file mkdir [file dirname $result]
set file [open $result w]
puts $file "layout $layout_def"
puts $file "parasitics $spef"
puts $file "corner slow, mode func, scan_en 0"
puts $file [format "worst setup slack of the block %.1f ps" [sta::worst_slack -max]]
puts $file "cells counts the cells between the two registers, wire_pct the net delays' share of the delay from the launching clock pin"
puts $file "within $near_ps ps of the worst: pairs of launching and capturing registers, their starts and ends, and the timer's paths"
puts $file ""
puts $file "from the entry storage u_wfile.gen_entry*.data_q"
puts $file $header
puts $file [join $storage_rows \n]
puts $file ""
puts $file "from the select registers"
puts $file $header
puts $file [join $select_rows \n]
puts $file ""
puts $file "SRAM read enables, clock-gating setup at each read gate (from a newest bit: the lookup's paths)"
puts $file [format "%-48s %8s %10s  %s" gate_enable slack_ps lookup_ps "worst start"]
puts $file [join $enable_rows \n]
puts $file ""
puts $file [join $details \n]
close $file
puts "read_ports: wrote $result"
