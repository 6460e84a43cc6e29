# Clock trees, SRAM clocks on the register tree, and repair at the slow and the fast corner
source flow/settings.tcl
set start build/place/vxu.odb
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

# SRAM clock pins off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, so their pins join the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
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
report_cts -out_file build/cts/cts.rpt

# SRAM clocks on the register tree
# Each macro gets two buffers: a driver beside the nearest ungated leaf, fed from the net one level
# above that leaf, and a leaf beside the macro's clock pins (25 fF each). The macro then sits as
# many stages down the tree as those registers, and the long wire to the column is driven hard.
proc ungated_leaf {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc add_clock_buffer {master name input x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set drives_registers 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers && [ungated_leaf $inst]} {
    lappend leaves $inst
  }
}
foreach iterm $sram_clock_pins {
  set macro [$iterm getInst]
  set name [$macro getName]
  if {![info exists sram_clock($name)]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
      lassign [center $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set feeds {}
    set net [[$nearest findITerm A] getNet]
    while {[llength [$net getBTerms]] == 0} {
      lappend feeds $net
      set net [[[$net getFirstOutput] getInst] findITerm A]
      set net [$net getNet]
    }
    set stem [string map {. _} $name]_clk
    set wire [add_clock_buffer $sram_clock_driver ${stem}_driver [lindex $feeds 1] {*}[center $nearest]]
    set sram_clock($name) [add_clock_buffer $sram_clock_buffer ${stem}_leaf $wire \
      [expr {[[$macro getBBox] xMin] - int(2.0 * $dbu)}] $pin_y]
    set sram_feeds($name) [list 1 $feeds [$block findInst ${stem}_driver]]
    puts [format "cts: %s clocked beside leaf %s, %.1f um away" $name [$nearest getName] [expr {$best / double($dbu)}]]
  }
  $iterm connect $sram_clock($name)
}
global_connect
detailed_placement

# Each macro's driver then moves up or down the chain of nets above its leaf until the macro is
# clocked within sram_clock_window of the registers' mean arrival at the slow corner.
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
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set target [mean_register_arrival]
  set moved 0
  foreach name [array names sram_feeds] {
    lassign $sram_feeds($name) level feeds driver
    set arrival [get_property [get_pins $name/rclk] arrival_max_rise]
    set error [expr {$arrival - $target}]
    puts [format "cts: round %d %s level %d arrival %.1f ps, %+.1f ps from the registers' mean" $round $name $level $arrival $error]
    if {$error > $sram_clock_window && $level < [llength $feeds] - 1} {
      incr level
    } elseif {$error < -$sram_clock_window && $level > 0} {
      incr level -1
    } else {
      continue
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [lindex $feeds $level]
    set sram_feeds($name) [list $level $feeds $driver]
    incr moved
  }
  if {$moved == 0} break
}

save_stage 8_tree

# timing with the tree
# Port budgets count from the mean clock arrival, so the constraints are read again on the final tree.
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew

# repair: setup at the slow corner, hold at the fast one
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement
check_supply
estimate_parasitics -placement
write_summary build/cts/summary.txt
lassign [port_tree scan_en] loads depth widest
set summary [open build/cts/summary.txt a]
puts $summary "scan_en_tree $loads loads, $depth levels, widest stage $widest"
close $summary

save_stage 9_cts
write_db build/cts/vxu.odb
write_def build/cts/vxu.def
write_verilog -remove_cells [list $tap_master] build/cts/vxu.v
write_scan_chains $cts_scan_chain_file [expr {$clk_chains + $apb_chains}]
