# Abstract of the placed layout, whose outline and pins stay as they are from here on
source flow/settings.tcl
set start $::build/place/vxu.odb
source flow/setup.tcl

write_abstract_lef -bloat_occupied_layers $::build/place/$top.lef
