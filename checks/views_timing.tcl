# Worst slack of each budgeted port, flat from the block's netlist or through its timing model in a wrapper
source flow/settings.tcl
set kind $::env(views_kind)
set corner $::env(views_corner)
set check [dict get {ss setup ff hold} $corner]
set delay [dict get {setup max hold min} $check]
set output [open $::env(views_result) w]

foreach lib [dict get $corner_libs [dict get {ss slow ff fast} $corner]] {
  read_liberty $lib
}

if {$kind eq "flat"} {
  read_verilog $::env(views_netlist)
  link_design $top
  read_spef $::env(views_spef)
  set ::clock_tree_built 1
  read_sdc $sdc_func
} else {
  # The model must be the one of this corner, by its library name.
  read_liberty $::env(views_model)
  if {[llength [get_libs -quiet ${top}_$corner]] != 1} {
    error "views_timing: $::env(views_model) holds no library ${top}_$corner"
  }
  read_verilog $::env(views_wrapper)
  link_design vxu_wrapper
  read_sdc $::env(views_sdc)
}

# port groups
set groups {
  "issue inputs"        in  {issue_valid issue_opcode[*] issue_thread* issue_src1[*] issue_src2[*] issue_src3[*] issue_dst[*] issue_restart}
  "issue_ready"         out {issue_ready}
  "completion, retry"   out {complete_valid complete_thread* complete_status[*] retry_valid}
  "load inputs"         in  {load_valid load_data[*] load_parity[*]}
  "store outputs"       out {store_valid store_data[*] store_parity[*]}
  "APB inputs"          in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  "APB outputs"         out {apb_prdata[*] apb_pready apb_pslverr}
  "scan inputs"         in  {scan_in[*]}
  "scan outputs"        out {scan_out[*]}
}

# Each port's own worst path, so that a port that one side leaves untimed shows.
foreach {name direction patterns} $groups {
  set side [dict get {in -from out -to} $direction]
  set far [dict get {in endpoint out startpoint} $direction]
  foreach port [get_ports $patterns] {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $output "port {$name} [get_full_name $port] none"
      continue
    }
    set end [lindex $ends 0]
    puts $output [format "port {%s} %s %.2f %s" $name [get_full_name $port] \
      [get_property $end slack] [get_full_name [get_property $end $far]]]
  }
}

# ports outside the groups
set grouped [lmap port [get_ports [concat {*}[lmap {name direction patterns} $groups { set patterns }]]] { get_full_name $port }]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped} {
    puts $output "other [get_full_name $port]"
  }
}
close $output
