# Clock trees, SRAM clocks ahead of the registers, and repair at the slow and the fast corner
source flow/settings.tcl
set start $::build/place/vxu.odb
set corners {slow fast}
source flow/setup.tcl
source flow/chains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clk registers and their middle
set clk_net [[$block findBTerm clk] getNet]
set loads [lmap iterm [$clk_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach iterm $loads {
  set inst [$iterm getInst]
  set members [list $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set members [lmap gated [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$gated isInputSignal] ? [$gated getInst] : [continue]} }]
  }
  foreach member $members {
    lassign [center $member] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
}
set middle_x [expr {$sum_x / $registers}]
set middle_y [expr {$sum_y / $registers}]

# trunk
# Buffers stand evenly on the line from the clk pin to the middle, and the last one drives every
# clock gate and ungated register, so that the tree below it balances gated against ungated.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_master [$db findMaster $trunk_buffer]
set previous $clk_net
set trunk_nets {}
set trunk_cells {}
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set share [expr {double($stage) / $trunk_stages}]
  set inst [odb::dbInst_create $block $trunk_master clk_trunk_$stage]
  $inst setLocation [expr {int($pin_x + $share * ($middle_x - $pin_x))}] [expr {int($pin_y + $share * ($middle_y - $pin_y))}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  set net [odb::dbNet_create $block clk_trunk_${stage}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_cells $inst
  lappend trunk_nets $net
  set previous $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
puts [format "cts: trunk of %d %s from (%.1f, %.1f) to (%.1f, %.1f) um over %d registers" $trunk_stages $trunk_buffer \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}] $registers]
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
keep_net_layers [lmap net $trunk_nets { $net getName }] $trunk_layers
set_dont_touch [lmap inst $trunk_cells { $inst getName }]

# trees
# The platform estimates clock wires at 51 ohm/um, M5 has 19, and the tree is sized to the latter.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] {*}[clock_tree_options $tree_skew]
report_cts -out_file $::build/cts/cts.rpt

# SRAM clocks and port registers ahead of the registers
# The tree builder balances each SRAM port's clock gate with the registers' gates, so the macros
# are clocked with the registers. Each gate is lifted up its branch one buffer at a time until its
# macro is clocked sram_clock_advance ahead of the registers' mean arrival at the slow corner. That
# pays for the macro's 50 ps of hold at its inputs and gives the read paths the same time.
# The input ports' delays count from that mean too, so a port register that the tree clocks after
# it needs hold cells behind its pin (about 350 on the issue and load registers). Their gates are
# lifted in the same way to port_clock_advance ahead of the mean.
set ::clock_tree_built 1
read_sdc $sdc_func
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

proc gate_behind {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  [$driver getInst] findITerm CLK
}

# each entry: a clock pin that the lift is judged at, the gate's clock pin, the advance
set lift_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin {rclk wclk} {
    set gate [gate_behind [$inst findITerm $pin]]
    if {$gate eq ""} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    lappend lift_gates [list "[$inst getName]/$pin" $gate $sram_clock_advance]
  }
}

# registers that an input port loads through buffers alone
set port_gates [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match $port_clock_ports [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          set gate [gate_behind [$load findITerm CLK]]
          if {$gate ne "" && ![dict exists $port_gates $gate]} {
            dict set port_gates $gate "[$load getName]/CLK"
          }
        }
      }
    }
    set nets $next
  }
}
dict for {gate register_pin} $port_gates {
  lappend lift_gates [list $register_pin $gate $port_clock_advance]
}
puts "cts: [llength $lift_gates] gates to lift, [dict size $port_gates] of them behind input ports"

# A lift that overshoots the target by more than the window is taken back, and that gate stays.
# So is one that makes any register later by more than half the window: the gate's new driver also
# drives registers or further gates, and in the derivative's first tree two lifted SRAM gates on a
# leaf under the trunk made that leaf 150 ps slow and put 128 ps of skew on the registers behind it.
# The gates are therefore lifted one at a time and judged with every register's arrival.
proc latest_register_arrival {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set settled {}
set left_nets {}
estimate_parasitics -placement
set latest [latest_register_arrival]
for {set round 1} {$round <= $sram_clock_lifts} {incr round} {
  estimate_parasitics -placement
  set mean [mean_register_arrival]
  set lifts 0
  foreach gate $lift_gates {
    lassign $gate sink_pin clock_pin advance
    if {$sink_pin in $settled} continue
    set target [expr {$mean - $advance}]
    set arrival [get_property [get_pins $sink_pin] arrival_max_rise]
    puts [format "cts: round %d %s at %.1f ps, %+.1f ps from its target" $round $sink_pin $arrival [expr {$arrival - $target}]]
    set net [$clock_pin getNet]
    if {$arrival - $target < $sram_clock_window || [$net getFirstOutput] eq "NULL"
        || ![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend settled $sink_pin
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set lifted_arrival [get_property [get_pins $sink_pin] arrival_max_rise]
    set lifted_latest [latest_register_arrival]
    if {$lifted_arrival < $target - $sram_clock_window || $lifted_latest > $latest + $sram_clock_window / 2.0} {
      $clock_pin disconnect
      $clock_pin connect $net
      lappend settled $sink_pin
      puts [format "cts: %s stays, one more buffer up reaches it at %.1f ps and the latest register at %.1f ps" \
        $sink_pin $lifted_arrival $lifted_latest]
      estimate_parasitics -placement
    } else {
      lappend left_nets $net
      incr lifts
    }
  }
  if {$lifts == 0} break
}

# buffers left without loads
foreach net [lsort -unique $left_nets] {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}

source flow/scan_order.tcl
order_chains_by_leaf [expr {$clk_chains + $apb_chains}] $scan_leaf_window
detailed_placement

save_stage 8_tree

# timing with the tree
# Port budgets count from the mean clock arrival, so the constraints are read again on the final tree.
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew

# repair: setup at the slow corner, hold at the fast one
repair_design
repair_timing -setup {*}[setup_repair_options $setup_margin $setup_repair_few_cells]
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
global_connect
check_placement
check_supply
estimate_parasitics -placement
write_summary $::build/cts/summary.txt
lassign [port_tree scan_en] loads depth widest
set summary [open $::build/cts/summary.txt a]
puts $summary "scan_en_tree $loads loads, $depth levels, widest stage $widest"
close $summary

save_stage 9_cts
write_db $::build/cts/vxu.odb
write_def $::build/cts/vxu.def
write_verilog -remove_cells [list $tap_master] $::build/cts/vxu.v
write_scan_chains $cts_scan_chain_file [expr {$clk_chains + $apb_chains}]
