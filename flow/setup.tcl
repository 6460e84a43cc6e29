# Libraries, design and constraints of a layout stage; the caller sources settings.tcl and sets start

if {[file extension $start] eq ".odb"} {
  read_db $start
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}
foreach lib $libs {
  read_liberty $lib
}
if {[file extension $start] ne ".odb"} {
  read_verilog $start
  link_design $top
}

set ::clock_tree_built 0
set ::scan_enable_free 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
if {[file extension $start] eq ".odb"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}
