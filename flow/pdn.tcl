# Power grid: M1 and M2 rails, M5, M6 and M7 straps, an M8 and M9 mesh whose M9 straps are the supply pins
source flow/settings.tcl
set start $flow_dir/4_taps.odb
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m9_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The wide V6 bars are left out because they sit only 0.034 um apart where the deck wants 0.045.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $stack_cut_pitch -max_columns $stack_columns \
  -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid of the columns that take denser straps: M6 and M7 over the macros as well, joined to M8
set dense_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $dense_macro_columns [lindex [split [$inst getName] .] 1]] >= 0} {
    lappend dense_macros [$inst getName]
  }
}
if {[llength $dense_macros] > 0} {
  define_pdn_grid -name sram_dense -macro -instances $dense_macros -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid sram_dense -layer M5 -width $macro_strap_width -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] \
    -pitch $macro_strap_pitch -offset 0.5
  add_pdn_stripe -grid sram_dense -layer M6 -width 0.288 -spacing 0.096 -pitch $dense_m6_pitch -offset 0.3
  add_pdn_stripe -grid sram_dense -layer M7 -width 0.288 -spacing 0.352 -pitch $dense_m7_pitch -offset 0.3
  add_pdn_connect -grid sram_dense -layers {M4 M5}
  add_pdn_connect -grid sram_dense -layers {M5 M6}
  add_pdn_connect -grid sram_dense -layers {M6 M7} -cut_pitch $stack_cut_pitch -max_columns $stack_columns \
    -dont_use_vias M7_M6widePWR1p152
  add_pdn_connect -grid sram_dense -layers {M7 M8} -cut_pitch $stack_cut_pitch
  puts "pdn: denser M6 and M7 over [llength $dense_macros] macros"
}

# SRAM grid: M5 straps across each macro's M4 supply pins, denser than over the rows
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] \
  -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supply

save_stage 5_pdn
