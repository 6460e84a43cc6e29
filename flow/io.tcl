# Pins by interface and edge
source flow/settings.tcl
set start $flow_dir/1_floorplan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

proc names_of {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Pins of one bus interface, evenly spaced from one end of a stretch of the edge to the other
proc spread_pins {names edge from to} {
  global pin_ver_layer die_height
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set y [expr {$edge eq "top" ? $die_height : 0.0}]
    place_pin -pin_name $name -layer $pin_ver_layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# clock and reset at the southwest corner, where the clock spine arrives
set corner_y 1.0
foreach name $west_corner_pins {
  place_pin -pin_name $name -layer $pin_hor_layer -location [list 0.0 $corner_y] -force_to_die_boundary
  set corner_y [expr {$corner_y + 1.0}]
}

# load and store data, byte by byte over the middle third
set load_pins {load_valid}
set store_pins {store_valid}
for {set byte 0} {$byte < 16} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend load_pins "load_data\[[expr {8 * $byte + $bit}]\]"
    lappend store_pins "store_data\[[expr {8 * $byte + $bit}]\]"
  }
  lappend load_pins "load_parity\[$byte\]"
  lappend store_pins "store_parity\[$byte\]"
}
set third_start [expr {$die_width / 3.0}]
set third_end [expr {2.0 * $die_width / 3.0}]
spread_pins $load_pins bottom $third_start $third_end
spread_pins $store_pins top $third_start $third_end

# west edge, from south to north: issue, completion and retry, scan, APB
proc west_region {names from to} {
  global die_height
  set_io_pin_constraint -pin_names $names -region left:[expr {$from * $die_height}]-[expr {$to * $die_height}]
}
west_region [names_of {issue_*}] 0.08 0.38
west_region [names_of {complete_* retry_valid}] 0.38 0.46
west_region [names_of {scan_*}] 0.46 0.58
west_region [names_of {apb_*}] 0.58 0.96

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Release 1.2 keeps every pin where release 1.1 placed it, so that the core can take the new views
# without change. The west edge's order within each region follows the netlist, so the pins are
# placed again from release 1.1's layout, and the stage stops if any pin ends elsewhere.
# The four-thread derivative's thread buses take the scalar pins' places with bit 0, and bit 1 of
# each goes to the nearest free pin slot on the west edge (the issue pins fill 38.124 to 41.004 um).
set derivative_pins {}
foreach {name y} {issue_thread[1] 38.028 complete_thread[1] 46.572} {
  if {[$block findBTerm $name] ne "NULL"} {
    dict set derivative_pins $name $y
  }
}
proc bus_bit_zero {name} {
  expr {[[ord::get_db_block] findBTerm $name] eq "NULL" ? "$name\[0\]" : $name}
}
set frozen 0
set moved {}
foreach line [split [read [open flow/frozen_pins.tcl]] \n] {
  if {![regexp {^place_pin -pin_name \{(.*)\} -layer (\S+) -location \{(\S+) (\S+)\}$} $line -> name layer x y]} continue
  set name [bus_bit_zero $name]
  place_pin -pin_name $name -layer $layer -location [list $x $y]
}
dict for {name y} $derivative_pins {
  place_pin -pin_name $name -layer $pin_hor_layer -location [list 0.042 $y]
}
foreach line [split [read [open flow/frozen_pins.tcl]] \n] {
  if {![regexp {^place_pin -pin_name \{(.*)\} -layer (\S+) -location \{(\S+) (\S+)\}$} $line -> name layer x y]} continue
  set name [bus_bit_zero $name]
  incr frozen
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($center_x - $x) > 0.001 || abs($center_y - $y) > 0.001} {
    lappend moved "$name at ($center_x, $center_y)"
  }
}
puts "io: $frozen pins at release 1.1's places, [llength $moved] elsewhere, [dict size $derivative_pins] of the derivative"
set signal_pins [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
if {[llength $moved] > 0 || $frozen + [dict size $derivative_pins] != $signal_pins} {
  error "io: pins not at release 1.1's places: [lrange $moved 0 4]"
}

save_stage 2_io
