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
set west_regions {}
proc west_region {names from to} {
  global die_height west_regions
  dict set west_regions [list $from $to] $names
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
set frozen_lines {}
foreach line [split [read [open flow/frozen_pins.tcl]] \n] {
  if {[regexp {^place_pin -pin_name \{(.*)\} -layer (\S+) -location \{(\S+) (\S+)\}$} $line -> name layer x y]} {
    lappend frozen_lines [list $name $layer $x $y]
  }
}

# A shorter outline keeps the south and north pins at their x, layer and shape, the north ones on
# the new edge, and clk and rst_n at their distance from the southwest corner. The other west pins
# keep the block's regions as fractions of the height, so their places scale with it; in the order
# that they had, each then takes the M4 track nearest its scaled place at least two tracks above the
# pin below it.
set block_height [expr {$frozen_rows * $row_height + 2 * $core_margin}]
set west_places {}
if {abs($die_height - $block_height) > 0.001} {
  set m4_pitch 0.048
  set m4_offset 0.012
  set west {}
  foreach item $frozen_lines {
    lassign $item name layer x y
    if {$x < 1.0 && $name ni $west_corner_pins} {
      lappend west [list $name $y]
    }
  }
  set region_top {}
  dict for {region names} $west_regions {
    set top [expr {$m4_offset + floor(([lindex $region 1] * $die_height - $m4_offset) / $m4_pitch) * $m4_pitch}]
    foreach name $names {
      dict set region_top $name $top
    }
  }
  set west [lsort -real -index 1 $west]
  set places {}
  set region_bottom {}
  dict for {region names} $west_regions {
    set bottom [expr {$m4_offset + ceil(([lindex $region 0] * $die_height - $m4_offset) / $m4_pitch) * $m4_pitch}]
    foreach name $names {
      dict set region_bottom $name $bottom
    }
  }
  set below -1.0
  foreach item $west {
    lassign $item name y
    set track [expr {round(($y * $die_height / $block_height - $m4_offset) / $m4_pitch)}]
    set below [expr {max($m4_offset + $track * $m4_pitch, $below + 2 * $m4_pitch, [dict get $region_bottom $name])}]
    lappend places $below
  }
  # a cluster that the spacing pushed past its region's top comes back down below it
  set above 1e9
  for {set index [expr {[llength $west] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $west $index 0]
    set above [expr {min([lindex $places $index], [dict get $region_top $name], $above - 2 * $m4_pitch)}]
    dict set west_places $name $above
  }
}
proc outline_place {name x y} {
  global west_places die_height block_height
  if {[dict exists $west_places $name]} {
    return [list $x [dict get $west_places $name]]
  }
  if {$y > $block_height / 2} {
    return [list $x [expr {$die_height - ($block_height - $y)}]]
  }
  return [list $x $y]
}

set frozen 0
set moved {}
foreach item $frozen_lines {
  lassign $item name layer x y
  set place [outline_place $name $x $y]
  set name [bus_bit_zero $name]
  place_pin -pin_name $name -layer $layer -location $place
}
dict for {name y} $derivative_pins {
  place_pin -pin_name $name -layer $pin_hor_layer -location [list 0.042 $y]
}
foreach item $frozen_lines {
  lassign $item name layer x y
  lassign [outline_place $name $x $y] x y
  set name [bus_bit_zero $name]
  incr frozen
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($center_x - $x) > 0.001 || abs($center_y - $y) > 0.001} {
    lappend moved "$name at ($center_x, $center_y)"
  }
}
puts "io: $frozen pins at release 1.1's places ([dict size $west_places] west pins scaled to the outline), [llength $moved] elsewhere, [dict size $derivative_pins] of the derivative"
set outside {}
dict for {region names} $west_regions {
  lassign $region from to
  foreach name $names {
    if {[dict exists $west_places $name]} {
      set y [dict get $west_places $name]
      if {$y < $from * $die_height || $y > $to * $die_height} {
        lappend outside $name
      }
    }
  }
}
if {[llength $outside] > 0} {
  error "io: west pins outside their region: [lrange $outside 0 4]"
}
if {[dict size $west_places] > 0} {
  set highest [tcl::mathfunc::max {*}[dict values $west_places]]
  puts [format "io: west pins scaled by %.4f, the highest at %.3f um" [expr {$die_height / $block_height}] $highest]
}
set signal_pins [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
if {[llength $moved] > 0 || $frozen + [dict size $derivative_pins] != $signal_pins} {
  error "io: pins not at release 1.1's places: [lrange $moved 0 4]"
}

save_stage 2_io
