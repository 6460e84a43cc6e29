# Lousada-VXU layout settings, by stage

# configuration and build folder, from make: the 1.0 GHz grade (vxu) builds in build/, the
# 1.1 GHz grade (vxu_1g1) in build/1g1/ and the four-thread derivative (vxu_t4) in build/t4/
proc from_make {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set ::grade [from_make VXU_GRADE ""]
set ::build [from_make VXU_BUILD build]
set ::config_name [from_make VXU_NAME vxu]
set ::signoff_dir build/signoff/$::config_name

# design and kit
set top [from_make VXU_TOP vxu]
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::build/synth/vxu.v
set sdc_func [from_make VXU_SDC_FUNC constraints/vxu_func.sdc]
set flow_dir $::build/flow
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master [from_make VXU_MACRO fakeregfile_64x64]
set macro_lef $platform/lef/$macro_master.lef
set rc_rules $platform/rcx_patterns.rules

# slow corner, LVT and SLVT; the SRAM has a typical view only
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/$macro_master.lib

# fast corner for hold, from the clock tree on; the SRAM's typical view serves both corners
set fast_libs {}
foreach vt {LVT SLVT} {
  lappend fast_libs $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/$macro_master.lib
set corner_libs [dict create slow $libs fast $fast_libs]

# cells that no step may add; flip-flops, clock gates and clock buffers stay LVT
# The narrow sizes (xp), which the platform bars against congestion, are free: the rows outside
# the macro channels are under half full, and hold repair takes the HB delay cells.
set dont_use {DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# floorplan
# The rows outside the macros and their channels hold the cells that are not in the channels at 48%,
# after tree and repair growth. During global placement a partial blockage holds each channel to
# channel_density, which leaves room for the SRAM drivers, read buffers and hold buffers.
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.48
set aspect_ratio 1.5
set cell_growth 0.15
set channel_density 0.15
set core_margin 1.08
# outline fixed at RTL freeze: a core of 158.76 x 105.84 um in a die of 160.92 x 108.0 um
set frozen_rows 392
set frozen_sites 2940
# The shorter-outline derivative keeps the block's width and takes 332 core rows, the lowest height
# of 332 to 352 that the plan's rule accepted; make's ROWS sets a trial height, which the floorplan
# check refuses.
set core_rows $frozen_rows
set chosen_rows $frozen_rows
if {$::config_name eq "vxu_c"} {
  set chosen_rows 332
  set core_rows [from_make VXU_ROWS $chosen_rows]
}

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set west_corner_pins {clk rst_n}

# macro columns
set macro_halo 1.08
set macro_channel 16.2
set column_order {u_copy_a u_copy_b u_copy_c}
# Channel densities during global placement, from column A eastward. In the shorter outline the
# crossbar's rows fill to the placement density and push crossbar cells into every channel up to
# its limit, so that nets from channels B and C cross column A over its height on M6 alone (1,150
# crossing nets against the block's 703 in the first trial, place-c-1). Channel A, which the
# crossbar reaches without crossing a column, takes more of them, and channels B and C less.
set channel_densities [lrepeat [llength $column_order] $channel_density]
set strip_density {}
if {$::config_name eq "vxu_c"} {
  set channel_densities {0.55 0.05 0.05}
  set strip_density 0.10
}
set stack_order {u_sram_lo u_sram_par u_sram_hi}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set core_strap_pitch 5.4
set macro_strap_pitch 2.16
set macro_strap_width 0.216
# M8 and M9 straps 1.5 um wide every 5 um per rail, 1.0 um apart (the spacing that straps over
# 1 um wide need), so that each 16 um bump pad lands on three or four M9 straps and the M8 straps
# carry current sideways to macros up to a bump pitch from the nearest bump
set mesh_width 1.5
set mesh_spacing 1.0
set mesh_pitch 5.0
set mesh_offset 1.0
# The sign-off command feeds each bump at one point of each M9 strap under its pad, so a bump that
# falls between two M8 straps of its rail reaches the mesh along M9 alone. In the shorter core that
# took the drop at copy C from 1.44% to 2.16% as the bumps moved 1 um (layout-c-3). Its M8 straps
# are half as wide at half the pitch, the same metal, so that no bump lies more than 0.9 um from one.
if {$::config_name eq "vxu_c"} {
  set mesh_width 0.75
  set mesh_spacing 0.5
  set mesh_pitch 2.5
}
set m9_width 1.5
set m9_spacing 1.0
set m9_pitch 5.0
set m9_offset 1.0
# M7 straps under the M9 straps join the M6 straps to the M8 mesh. A stack from M6 to M9 could
# not pass a dense M8, since its M8 pad must keep about 1 um from any M8 strap.
set m7_width 0.288
set m7_spacing [expr {$m9_pitch / 2 - $m7_width}]
set m7_offset [expr {$m9_offset + $m9_width / 2 - $m7_width / 2}]
set m6_strap_pitch 5.0
set m6_strap_offset 4.3
# Denser M6 and M7 straps over the macros of these copies. In the shorter outline the worst drop is
# at copy C's macros, the easternmost, once the bumps move so that the east column of VSS bumps
# leaves the die: copy C is then fed from bumps 35 um west of it, and a fifth of its drop lay
# between the rows beside it and its own pins. M6 pairs every 1.5 um and M7 pairs every 1.28 um,
# joined to M8, took its worst drop from 2.11% to 1.94% on the trial layout's power (ir-c-2).
set dense_macro_columns {}
if {$::config_name eq "vxu_c"} {
  set dense_macro_columns {u_copy_c}
}
set dense_m6_pitch 1.5
set dense_m7_pitch 1.28
# five columns at 0.128 um make a 0.544 um M7 pad, a width of M7's table
set stack_cut_pitch {0.128 0.114}
set stack_columns 5

# scan
set scan_master_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set clk_chains 8
set apb_chains 1
set stitch_chain_file $flow_dir/scan_chains.txt
set scan_chain_file $::build/place/scan_chains.txt
set scan_bin_width 20.0

# placement
set place_density 0.60
# The shorter outline's crossbar rows carry about 57% of cells at placement, so at the block's
# target density the placer spreads retirement and working-file cells east of column A, whose
# nets then cross it (place-c-2).
set place_options {}
if {$::config_name eq "vxu_c"} {
  set place_density 0.66
  set place_options {-routability_driven -routability_target_rc_metric 0.9}
}
# The placer's seed; make's SEED sets it for a trial. The shorter outline's congestion estimate
# scatters by tens of gcells with any change, so each of its heights is judged on three seeds.
set place_seed [from_make VXU_SEED ""]
if {$place_seed ne ""} {
  lappend place_options -random_seed $place_seed
}
# one tie cell for up to eight neighbouring constant SRAM pins within 4 um
set tie_group_size 8
set tie_group_span 4.0
set signal_layers M2-M7
set clock_layers M4-M7

# congestion estimate, with the platform's adjustment for the detailed router's losses
set route_adjustment 0.25

# clock tree
# The trunk runs from the clk pin to the middle of the registers, above every clock gate, so that
# the tree builder balances the gated branches below it. Clock wires are estimated as M5.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7
set trunk_stages 3
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set sram_clock_advance 15
# The shorter core clocks its macros with the registers' mean. Its read paths keep over 450 ps and
# its write paths over 190 ps of setup at SS, so neither needs the advance; one buffer up would put
# a macro 40 ps ahead, and a buffer of its own for each SRAM gate cost clock power without taking
# hold cells off the SRAM inputs (layout-c-3, layout-c-4).
if {$::config_name eq "vxu_c"} {
  set sram_clock_advance 0
}
set sram_clock_window 10
set sram_clock_lifts 3
set port_clock_ports {[il][so][sa]*_*}
set port_clock_advance 20
set max_insertion 350
set max_skew 80
set tree_skew 50
set hold_margin 5
# Repair after the tree and on global routes aims at the configuration's setup goal where it has one
# that the flow's own estimate could miss: the shorter outline's crossbar rows are fuller, and at 333
# rows a repair to zero left +35.4 ps on global routes where it had +67.1 after the tree.
# With the margin, a repair that sizes every cell together upsized 5,239 cells after the tree, most
# of them on paths that met it, for 0.12 mW in the workload (layout-c-3, layout-c-5), so the shorter
# outline's repair changes the cells of late paths alone.
set setup_margin 0
set setup_repair_few_cells 0
if {$::config_name eq "vxu_c"} {
  set setup_margin 50
  set setup_repair_few_cells 1
}
set max_slvt_pct 32
set cts_scan_chain_file $::build/cts/scan_chains.txt
set scan_leaf_window 3

# routing
# Each Vt in the rows needs fillers of its own implant.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set route_slack_floor -20

# ECO on the routed database: a round runs only below these slacks
# Hold inside a flat core reads a few ps worse than in the block alone, so the block keeps 10 ps
# at FF on its own extraction.
set eco_setup_margin 5
set eco_hold_margin 10

# spare cells (release 1.4 on), planned from the 1.3 layouts alone; the specification's section
# "Spare cells" gives the reasons. Each group holds these kinds and counts, all LVT, with its own
# TIELO cell for their inputs and a TIEHI cell, output open, for a change that needs a one.
set spare_kinds {
  OAI22xp5_ASAP7_75t_L 6
  INVx1_ASAP7_75t_L 5
  SDFHx1_ASAP7_75t_L 4
  AOI22xp5_ASAP7_75t_L 3
  NAND2xp5_ASAP7_75t_L 2
  NOR2xp33_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  AOI21xp5_ASAP7_75t_L 1
  OAI21xp5_ASAP7_75t_L 1
  XOR2xp5_ASAP7_75t_L 1
  XNOR2xp5_ASAP7_75t_L 1
}
# Groups stand on a grid over the logic area: columns at most spare_pitch_x apart in each stretch of
# the core that no SRAM column or halo covers, and rows at most spare_pitch_y apart, so that no
# point of the logic area lies more than about 18 um from a group's centre.
set spare_pitch_x 24.0
set spare_pitch_y 27.0
set spare_group_rows 4
