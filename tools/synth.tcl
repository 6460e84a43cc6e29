# Synthesis of vxu or vxu_t4: gatesyn synth.tcl OUT_DIR FUNC_SDC RTL_FILES..
# VXU_TOP and VXU_MACRO name the top and its SRAM macro; SYNTH_INCLUDES and SYNTH_DEFINES
# hold the design file's include folders and defines.
# FUNC_SDC is the speed grade's functional constraints, which set the clock.
set out_dir [lindex $argv 0]
set func_sdc [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set_thread_count 8

# slow-corner libraries, LVT first so that it sets the units; the SRAM view last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set top [expr {[info exists ::env(VXU_TOP)] ? $::env(VXU_TOP) : "vxu"}]
set macro [expr {[info exists ::env(VXU_MACRO)] ? $::env(VXU_MACRO) : "fakeregfile_64x64"}]
read_liberty $lib_dir/$macro.lib
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/$macro.lef]

# cells
# Scan flops come in layout, and only DFFHQN has an SDFH twin. Flip-flops and clock gates stay LVT.
# The narrow sizes (xp) stay free. Without them the mapper covered AND-OR terms with wider gates
# and joined their spare inputs, since an AO32x1 with two inputs on one net is smaller than an
# AO22x1 (about 9,300 such cells).
set_dont_use [list SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG* \
  DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written, for the equivalence and reset checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module keeps its cells under its own name, for counts by unit, while logic is optimized
# across the borders. The synchronizers keep theirs, so that the reset bypass stays a gate of its own.
set_keep_hierarchy -all -across
set_keep_hierarchy vxu_reset_sync vxu_sync

foreach folder [expr {[info exists ::env(SYNTH_INCLUDES)] ? $::env(SYNTH_INCLUDES) : ""}] {
  read_rtl -include $folder
}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
  read_rtl -define $define
}
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

# The wrappers' clock gates stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICGx*}]
# The reset bypass cells stay as written, without a consensus term.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ AOI22x1_ASAP7_75t_L}]
# REVISION's tie cells stay, one a bit, and their constants are not folded into the read mux.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ TIE*}]

# Power is weighed by the workload run's port activity: 1% of power is worth 2% of area.
read_activity -scope vxu_tb/dut $out_dir/workload.vcd
synthesize -effort high -power 2 -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/vxu.v
