# Slack of every endpoint of the flat block on one SPEF, for the comparison of two extractions
source flow/settings.tcl
set corner $::env(compare_corner)
set delay [dict get {slow max fast min} $corner]
set output [open $::env(compare_result) w]

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(compare_netlist)
link_design $top
read_spef $::env(compare_spef)

# functional mode as signed off, clocks propagated and scan_en held low
set ::clock_tree_built 1
read_sdc $sdc_func

# Drivers without parasitics count only where they drive something: unread inputs and spare tie
# outputs have no wire in either extraction.
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [sta::find_net $name]
  }
  # an output left open, such as a full adder's unused SN, drives nothing
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend bare $name
  }
}
puts "annotation: [llength $bare] loaded drivers without parasitics [lrange $bare 0 4]"

# worst paths, ten from each path group
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
  puts $output [format "path %s %s %.3f" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

# every endpoint, so that the other extraction's worst paths can be looked up
foreach pin [sta::endpoints] {
  set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $output [format "end %s %.3f" [get_full_name $pin] $slack]
  }
}
close $output
