# Picture of the spare cells, those that a metal-only change used in red and the others in green,
# with the SRAM columns labelled, for openroad -gui with QT_QPA_PLATFORM=offscreen; picture_def
# and picture_png name the DEF and the image, and picture_patch the patch, if any.
# An error would leave the window's event loop waiting, so every failure ends the session itself.
if {[catch {
  source flow/settings.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $::env(picture_def)

  # spares that the patch connects
  set used [dict create]
  if {[info exists ::env(picture_patch)] && $::env(picture_patch) ne ""} {
    set patch [open $::env(picture_patch)]
    foreach line [split [read $patch] \n] {
      if {[regexp {^connect (spare_r\S+) } $line -> name]} {
        dict set used $name 1
      }
    }
    close $patch
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_r* $name]} continue
    gui::highlight_inst $name [expr {[dict exists $used $name] ? 4 : 0}]
    incr spares
  }
  if {$spares == 0} {
    error "picture_spares: no spare cell"
  }
  puts "picture_spares: $spares spare and tie cells, [dict size $used] used by the patch"

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {u_copy_([abc])\.u_sram_par} [$inst getName] -> copy]} continue
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color white -size 14 [string toupper $copy]
  }
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  add_label -position [list [expr {$left + 2}] -4.0] -anchor "left center" -color green -size 13 "spare cells"
  add_label -position [list [expr {$left + 60}] -4.0] -anchor "left center" -color red -size 13 "used by the change"

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 800 -area [list [expr {$left - 1}] -8 [expr {$right + 1}] [expr {$top + 1}]] $::env(picture_png)
  puts "picture_spares: wrote $::env(picture_png)"
} message]} {
  puts "picture_spares: failed: $message"
  exit 1
}
exit
