# Slack at the SRAM pins by pin group, one corner a session: setup at SS, hold at FF, on the final
# DEF and the sign-off command's extraction of that corner
source flow/settings.tcl
set corner $::env(sram_paths_corner)
set layout_def $::env(sram_paths_def)
set spef $::env(sram_paths_spef)
set result $::env(sram_paths_file)
foreach input [list $layout_def $spef] {
  if {![file exists $input]} {
    error "sram_paths: no file $input"
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_def $layout_def

# Any warning while the SDC or the SPEF is read means a command or a net that was dropped.
set ::clock_tree_built 1
utl::redirectStringBegin
set read_failed [catch {
  read_sdc $sdc_func
  read_spef $spef
} read_error]
set messages [utl::redirectStringEnd]
if {$read_failed} {
  error "sram_paths: $read_error"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|not found}]
if {[llength $warnings] > 0} {
  error "sram_paths: the SDC and SPEF gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set_cmd_units -time ps

set macros [get_cells -quiet -filter "ref_name == $macro_master" *]
if {[llength $macros] == 0} {
  error "sram_paths: no instance of $macro_master"
}

# worst slack of each pin group over every macro; tied write masks are left out
set check [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set groups {raddr_in ren_in waddr_in wen_in wdata_in rdata_out}
set worst [dict create]
set timed [dict create]
foreach macro $macros {
  set name [get_full_name $macro]
  foreach group $groups {
    foreach pin [get_pins -quiet $name/${group}*] {
      set slack [get_property $pin $check]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
      dict incr timed $group
      if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack [get_full_name $pin]]
      }
    }
  }
}

# clock arrival at the macros against the registers, at this corner
set sum 0.0
set count 0
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock_pins -clock clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} continue
  set arrival [get_property $pin arrival_max_rise]
  set sum [expr {$sum + $arrival}]
  incr count
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
set mean [expr {$sum / $count}]
set sram_arrivals {}
foreach macro $macros {
  foreach clock_pin {rclk wclk} {
    lappend sram_arrivals [get_property [get_pins [get_full_name $macro]/$clock_pin] arrival_max_rise]
  }
}

set out [open $result w]
puts $out "corner\tcheck\tgroup\tpins\tworst_ps\tworst_pin"
foreach group $groups {
  if {![dict exists $worst $group]} {
    close $out
    error "sram_paths: no timed pin in group $group"
  }
  lassign [dict get $worst $group] slack pin
  puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%s" $corner [expr {$corner eq "slow" ? "setup" : "hold"}] \
    $group [dict get $timed $group] $slack $pin]
}
puts $out [format "%s\tclock\tregisters\t%d\t%.1f\tmean, %.1f to %.1f" $corner $count $mean $earliest $latest]
puts $out [format "%s\tclock\tsram\t%d\t%.1f\tmean, %.1f to %.1f" $corner [llength $sram_arrivals] \
  [expr {[tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
close $out
puts "sram_paths: wrote $result"
