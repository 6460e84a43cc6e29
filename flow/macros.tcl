# SRAM columns near the east edge: one column per copy, A westmost and C flush with the core's
# east edge; bits 63:0 at the bottom, parity in the middle, bits 127:64 on top; pins facing west
source flow/settings.tcl
set start $flow_dir/2_io.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set macros [get_cells -filter "ref_name == $macro_master"]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# The stack pitch keeps every macro's M4 pins on the M4 tracks (0.048 um pitch from the die's corner).
# The macros' M4 obstructions count as wide metal, which needs 0.072 um to the next one.
set m4_pitch 0.048
set wide_m4_spacing 0.072
set stack_pitch [expr {ceil(($macro_height + $wide_m4_spacing) / $m4_pitch - 1e-6) * $m4_pitch}]
set column_height [expr {2 * $stack_pitch + $macro_height}]
set column_pitch [expr {$macro_width + 2 * $macro_halo + $macro_channel}]
set column_y [expr {round(($core_lly + $core_ury - $column_height) / 2.0 / $m4_pitch) * $m4_pitch}]

# The 128-word macro's M4 supply stripes start 0.024 um east of its pins, and where the router
# drops a via onto a pin from an M5 track over the pin, its M4 patch reaches the stripes. In the
# derivative's first routes, columns whose pins had an M5 track 0.004 or 0.012 um inside their west
# face gave about 850 shorts and spacing faults each, while a column with a track 0.012 um west of
# the face (pins reached by an M4 stub from a via outside the macro) and the east column (a track
# 0.020 um inside) routed clean. Where the stripes come that close, each column but the flush one
# moves west until an M5 track lies 0.012 um west of its pins. The block's macro leaves 0.072 um,
# and its columns stay where they were.
set pin_width 0.0
set stripe_x $macro_width
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M4"} continue
      if {[$mterm getSigType] in {POWER GROUND}} {
        set stripe_x [expr {min($stripe_x, [$box xMin] / double($dbu))}]
      } elseif {[$box xMin] == 0} {
        set pin_width [expr {max($pin_width, [$box xMax] / double($dbu))}]
      }
    }
  }
}
set snap_to_m5 [expr {$stripe_x - $pin_width < 0.05}]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [lmap x [$m5_grid getGridX] { expr {$x / double($dbu)} }]
set track_outside 0.012
proc column_on_m5 {x} {
  global m5_tracks track_outside
  foreach track [lreverse $m5_tracks] {
    if {$track + $track_outside <= $x + 1e-6} {
      return [expr {$track + $track_outside}]
    }
  }
  return $x
}

set column_x [expr {$core_urx - $macro_width}]
foreach copy [lreverse $column_order] {
  if {$snap_to_m5 && $copy ne [lindex $column_order end]} {
    set column_x [column_on_m5 $column_x]
    puts [format "macros: column %s at %.3f um, an M5 track %.3f um west of its pins" $copy $column_x $track_outside]
  }
  set y $column_y
  foreach part $stack_order {
    set found [lsearch -all -inline -glob [lmap cell $macros { get_full_name $cell }] "*$copy*$part*"]
    if {[llength $found] != 1} {
      error "macros: expected one $macro_master for $copy $part, found [llength $found]"
    }
    place_macro -macro_name [lindex $found 0] -location [list $column_x $y] -orientation R0 -exact
    set y [expr {$y + $stack_pitch}]
  }

  # channel west of the column
  set channel_east [expr {$column_x - $macro_halo}]
  set density [lindex $channel_densities [lsearch $column_order $copy]]
  create_blockage -region [list [expr {$channel_east - $macro_channel}] $column_y $channel_east [expr {$column_y + $column_height}]] \
    -max_density [expr {round(100 * $density)}]
  set column_x [expr {$column_x - $column_pitch}]
}

# The strips between the columns' ends and the core's edges, from channel A eastward, carry the
# load and store pins' nets over column A and the crossings that cannot pass over the columns. Where
# they are low, a partial blockage keeps cells out of them during global placement too.
if {$strip_density ne ""} {
  set strip_west [expr {$column_x + $column_pitch - $macro_halo - $macro_channel}]
  foreach {low high} [list $core_lly $column_y [expr {$column_y + $column_height}] $core_ury] {
    create_blockage -region [list $strip_west $low $core_urx $high] -max_density [expr {round(100 * $strip_density)}]
  }
}

# odb's FIRM is written as FIXED in DEF
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

check_macros

save_stage 3_macros
