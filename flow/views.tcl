# Hand-off views: the abstract, timing model and SPEF of one corner, or the SDC of one mode
source flow/settings.tcl
set start build/final/vxu.odb
set tree_built 1

if {$::env(view_kind) eq "sdc"} {
  set mode $::env(view_mode)
  set corners slow
  set sdc_func constraints/vxu_$mode.sdc
  source flow/setup.tcl
  write_sdc -digits 4 build/views/vxu_$mode.sdc
} else {
  set corners $::env(view_corner)
  set suffix [dict get {slow ss fast ff} $corners]

  # write_timing_model counts the clock port's driving cell into every arc, so the model is made
  # from a copy of the constraints without set_driving_cell.
  file mkdir build/views/model_sdc
  foreach name [glob constraints/*.sdc] {
    set source [open $name]
    set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
    close $source
    set copy [open build/views/model_sdc/[file tail $name] w]
    puts -nonewline $copy [join $lines \n]
    close $copy
  }
  set sdc_func build/views/model_sdc/vxu_func.sdc
  source flow/setup.tcl

  extract_parasitics -ext_model_file $rc_rules
  write_spef build/views/vxu_$suffix.spef
  read_spef build/views/vxu_$suffix.spef
  write_timing_model -library_name vxu_$suffix build/views/vxu_$suffix.lib
  report_worst_slack -max
  report_worst_slack -min

  if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/views/vxu.lef
    file copy -force build/final/vxu.v build/views/vxu.v
  }
}
