# Picture of the placed cells coloured by unit, with the SRAM columns labelled, for openroad -gui
# with QT_QPA_PLATFORM=offscreen; picture_def and picture_png name the DEF and the image
# An error would leave the window's event loop waiting, so every failure ends the session itself.
# The window's exit status is 0 even then, so only the closing "wrote" line marks success.
if {[catch {
  source flow/settings.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $::env(picture_def)

  # units and their highlight groups
  # Group 6 (dark magenta) is hard to tell from group 3 (magenta), so it stays unused.
  set units {
    u_wfile 0 green "working file"
    u_permute 1 yellow "permute"
    u_adder 2 cyan "adder"
    u_operand 3 magenta "operand"
    u_retire 4 red "retirement"
    u_apb 5 dark_green "APB"
    u_regfile 7 blue "register file"
  }
  set group_of [dict create]
  set counts [dict create]
  foreach {unit group color label} $units {
    dict set group_of $unit $group
    dict set counts $unit 0
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      continue
    }
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {![dict exists $group_of $unit]} continue
    gui::highlight_inst $name [dict get $group_of $unit]
    dict incr counts $unit
  }
  dict for {unit count} $counts {
    if {$count == 0} {
      error "picture_units: no cell of $unit"
    }
  }
  puts "picture_units: [join [lmap {unit count} $counts {list $unit $count}] {, }]"

  # one label per SRAM column, on its parity macro
  set columns 0
  foreach inst $macros {
    if {![regexp {u_copy_([abc])\.u_sram_par} [$inst getName] -> copy]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size 14 [string toupper $copy]
    incr columns
  }
  if {[llength $macros] != 9 || $columns != 3} {
    error "picture_units: [llength $macros] macros and $columns parity macros, expected 9 and 3"
  }

  # legend below the die, in two rows
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set spacing [expr {($right - $left) / 4.0}]
  set index 0
  foreach {unit group color label} $units {
    set x [expr {$left + 2 + ($index % 4) * $spacing}]
    set y [expr {-4.0 - 6.0 * ($index / 4)}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size 13 $label
    incr index
  }
  add_label -position [list [expr {$left + 2 + 3 * $spacing}] -10.0] -anchor "left center" -color white -size 13 \
    "SRAM copies A, B, C"

  # cells only, without wires, power mesh and fill
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 800 -area [list [expr {$left - 1}] -14 [expr {$right + 1}] [expr {$top + 1}]] $::env(picture_png)
  puts "picture_units: wrote $::env(picture_png)"
} message]} {
  puts "picture_units: failed: $message"
  exit 1
}
exit
