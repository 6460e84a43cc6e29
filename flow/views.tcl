# Hand-off views: SPEF, timing model and clock insertion of one corner, the abstract, or the integration SDC of one mode
source flow/settings.tcl
set views $::build/views

if {$::env(view_kind) eq "abstract"} {
  # the start of a metal-only change gets an abstract too, whose pins the new one must keep
  read_db [expr {[info exists ::env(view_db)] ? $::env(view_db) : "$::build/final/vxu.odb"}]
  write_abstract_lef -bloat_occupied_layers [expr {[info exists ::env(view_lef)] ? $::env(view_lef) : "$views/$top.lef"}]
} elseif {$::env(view_kind) eq "sdc"} {
  # integration constraints
  # The template holds the insertion of the signed-off layout. Each line is replaced with this
  # layout's figure, so the file must carry every line exactly once.
  set mode $::env(view_mode)
  # the 1.1 GHz grade has a functional template of its own, with its clock
  set template constraints/integration/vxu_$mode.sdc
  if {$::grade ne "" && $mode eq "func"} {
    set template constraints/integration/vxu_${::grade}_$mode.sdc
  }
  set figures {}
  foreach suffix {ss ff} {
    set source [open $views/insertion_$suffix.txt]
    foreach line [split [read $source] \n] {
      if {[llength $line] == 2} {
        dict set figures [lindex $line 0]_insertion_$suffix [lindex $line 1]
      }
    }
    close $source
  }
  if {[dict size $figures] != 4} {
    error "views: insertion figures [dict keys $figures], expected clk and apb at ss and ff"
  }
  set source [open $template]
  set lines [split [read $source] \n]
  close $source
  dict for {name value} $figures {
    set places [lsearch -all -regexp $lines "^set $name "]
    if {[llength $places] != 1} {
      error "views: $template sets $name [llength $places] times"
    }
    lset lines [lindex $places 0] "set $name $value"
  }
  set copy [open $views/${top}_$mode.sdc w]
  puts -nonewline $copy [join $lines \n]
  close $copy
  puts "views: $views/${top}_$mode.sdc with [join [dict values $figures] {, }] ps"
} else {
  set corner $::env(view_corner)
  set suffix [dict get {slow ss fast ff} $corner]

  # model constraints
  # write_timing_model counts the clock port's driving cell into every arc, so the model is made
  # from a copy of the constraints without set_driving_cell.
  file mkdir $views/model_sdc
  set func_name [file tail $sdc_func]
  foreach name [list vxu_common.sdc $func_name] {
    set source [open constraints/$name]
    set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
    close $source
    set copy [open $views/model_sdc/$name w]
    puts -nonewline $copy [join $lines \n]
    close $copy
  }

  # layout and one corner
  read_db $::build/final/vxu.odb
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  source $platform/setRC.tcl

  # Two inputs of one gate on the same net are timed one at a time, as in the block's sign-off.
  # The layout tool's timer would count them as switching together, which put 9.4 ps that no
  # sign-off figure holds into the APB inputs' setup arcs (an AO32x1 with B1 and B2 tied).
  proc time_tied_inputs_apart {} {}
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
  time_tied_inputs_apart

  # parasitics
  extract_parasitics -ext_model_file $rc_rules
  write_spef $views/${top}_$suffix.spef
  read_spef $views/${top}_$suffix.spef

  # functional mode, scan_en held low as in sign-off
  # The timer warns about a name that matches nothing and drops the command, so a warning stops here.
  set ::clock_tree_built 1
  utl::redirectStringBegin
  set sdc_failed [catch {read_sdc $views/model_sdc/$func_name} sdc_error]
  set sdc_messages [utl::redirectStringEnd]
  puts -nonewline $sdc_messages
  if {$sdc_failed} {
    error $sdc_error
  }
  if {[llength [lsearch -all -glob [split $sdc_messages \n] {*WARNING*}]] > 0} {
    error "views: the model constraints gave warnings"
  }

  write_timing_model -library_name ${top}_$suffix $views/${top}_$suffix.lib
  report_worst_slack -max
  report_worst_slack -min

  # clock insertion
  # The block's budgets count from the register nearest the mean arrival, late for setup and early
  # for hold, so the integration constraints take these two arrivals at that register.
  set insertion [open $views/insertion_$suffix.txt w]
  foreach {clock name} {clk clk apb_pclk apb} {
    set pin [dict get [at_mean_arrival $clock] -reference_pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      error "views: no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    set value [expr {$corner eq "slow" ? $late : $early}]
    puts "views: $clock at [get_full_name $pin], early $early ps, late $late ps"
    puts $insertion "$name $value"
  }
  close $insertion
}
