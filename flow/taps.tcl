# Row cuts around the macros, end caps and well taps
source flow/settings.tcl
set start $flow_dir/3_macros.odb
source flow/setup.tcl

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_taps
