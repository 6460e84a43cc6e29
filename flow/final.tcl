# Final database, DEF and netlist, for the GDS merge and sign-off
source flow/settings.tcl
set start $::build/eco/vxu.odb
set corners {slow fast}
set tree_built 1
source flow/setup.tcl

check_placement
check_supply
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::build/final/vxu.odb
write_def $::build/final/vxu.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $::build/final/vxu.v
