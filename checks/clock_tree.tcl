# Clock arrival at every register and SRAM clock pin of clk, at one corner (openroad)
source flow/settings.tcl
set corner $::env(clock_tree_corner)
set layout_def $::env(clock_tree_def)
set spef $::env(clock_tree_spef)
set result $::env(clock_tree_result)
foreach input [list $layout_def {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $input]} {
    error "clock_tree: no file $input"
  }
}

# libraries of the corner
# The SRAM has a typical view only, which every corner takes.
set timing_libs [lmap lib $libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib $timing_libs {
  if {![file exists $lib]} {
    error "clock_tree: no library $lib"
  }
  read_liberty $lib
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $layout_def

# functional mode with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# A SPEF node that names nothing in the layout leaves its net partly unannotated, so each one is counted.
set unmatched {}
if {$spef ne ""} {
  utl::redirectStringBegin
  read_spef $spef
  set unmatched [lsearch -all -inline -glob [split [utl::redirectStringEnd] \n] {*not found*}]
  set parasitics "extracted ([file tail $spef])"
} else {
  # Clock wires are estimated on the layer that the layout settings give for them, when they give one.
  source $platform/setRC.tcl
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# sinks: register clock pins outside the apb_pclk domain, and both SRAM clock pins
set apb_pins [dict create]
foreach pin [all_registers -clock apb_pclk -clock_pins] {
  dict set apb_pins [get_full_name $pin] 1
}
# A spare flip-flop's clock pin stays tied until a change uses it.
set sinks {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match spare_r* $name] && [llength [get_property $pin clocks]] == 0} {
    incr spare_pins
  } elseif {![dict exists $apb_pins $name]} {
    lappend sinks $pin
  }
}
set sram_pins 0
foreach inst [get_cells -filter "ref_name == $macro_master" *] {
  foreach name {rclk wclk} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == $name"]
    if {$pin eq ""} {
      error "clock_tree: [get_full_name $inst] has no pin $name"
    }
    lappend sinks $pin
    incr sram_pins
  }
}

# latest rising arrival of clk at each sink
set earliest 1e30
set latest -1e30
set unreached {}
set seen [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set arrival [get_property $pin arrival_max_rise]
  if {"clk" ni $clocks || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unreached $name
    continue
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
}
if {[llength $unreached] == [dict size $seen]} {
  set earliest_pin none
  set latest_pin none
}

set report [open $result w]
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report "pins [dict size $seen]"
puts $report "sram_pins $sram_pins"
puts $report "spare_pins $spare_pins"
puts $report "unreached [llength $unreached] [lrange $unreached 0 4]"
puts $report "spef_unmatched [llength $unmatched] [lindex $unmatched 0]"
puts $report [format "earliest_ps %.1f %s" $earliest $earliest_pin]
puts $report [format "latest_ps %.1f %s" $latest $latest_pin]
close $report
puts "clock_tree $corner: [dict size $seen] pins, [llength $unreached] unreached, arrival [format %.1f $earliest] to [format %.1f $latest] ps"
