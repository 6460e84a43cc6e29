# Placed layout and flow settings against the floorplan and scan targets (openroad)
source flow/settings.tcl
set layout_def [expr {[info exists ::env(floorplan_def)] ? $::env(floorplan_def) : "$::build/place/vxu.def"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $layout_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(floorplan_damage)]} {
  source $::env(floorplan_damage)
}

# A routed layout is judged on its scan chains alone (floorplan_only=scan), against the chain trace
# that its last stage wrote.
if {[info exists ::env(floorplan_chains)]} {
  set scan_chain_file $::env(floorplan_chains)
}
set ::only_group [expr {[info exists ::env(floorplan_only)] ? $::env(floorplan_only) : ""}]

set failures 0
proc check {group condition message} {
  if {$::only_group ne "" && $group ne $::only_group} {
    return
  }
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $group: $message"
  } else {
    puts "FAIL $group: $message"
    incr ::failures
  }
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# targets of the configuration: the four-thread derivative has 100.99 um columns of the 128-word
# macro, centred in the core, and its own utilization band from the specification's derivation;
# the shorter-outline derivative has the block's width and columns in a core of its chosen rows,
# with the utilization of its crossbar's rows and channel A from its own derivation
set aspect_target 1.5
set channel_a_band {}
if {$macro_master eq "fakeregfile_128x64"} {
  set column_target 100.99
  set row_band {46.0 50.0}
  set west_limit 54.0
} elseif {$config_name eq "vxu_c"} {
  set aspect_target {}
  set column_target 84.0
  set row_band {48.0 55.0}
  set west_limit 60.0
  set channel_a_band {30.0 42.0}
} else {
  set column_target 84.0
  set row_band {40.0 52.0}
  set west_limit 52.0
}

# settings
check settings {$target_utilization == 0.48 && $aspect_ratio == 1.5} "target utilization 48% at 1.5:1"
check settings {$macro_channel >= 15.0} "at least 15 um of rows west of each column ($macro_channel)"
check settings {$clk_chains == 8 && $apb_chains == 1} "8 clk chains and 1 apb_pclk chain"
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] lowest highest
  check settings {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] <= 7} "routing range $range ends at M7 or below"
}

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
if {$aspect_target ne ""} {
  check outline {abs($core_width / $core_height - $aspect_target) <= 0.02} [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
  check outline {$utilization >= 38.0 && $utilization <= 50.0} [format "overall utilization %.1f%% (cells, taps and macros over the core)" $utilization]
} else {
  set row_count [llength [lsort -unique -integer [lmap row [$block getRows] { [$row getBBox] yMin }]]]
  check outline {abs($core_width - $frozen_sites * $site_width) < 0.001 && abs($core_height - $chosen_rows * $row_height) < 0.001 && $row_count == $chosen_rows} \
    [format "core %.2f x %.2f um in %d rows, the block's width and the chosen %d rows" $core_width $core_height $row_count $chosen_rows]
  check outline {$chosen_rows >= 332 && $chosen_rows <= 352} "$chosen_rows core rows chosen, within 332 to 352"
  set die [$block getDieArea]
  check outline {abs([um [expr {[$die xMin] + [$die xMax] - [$core xMin] - [$core xMax]}]]) < 0.001 && abs([um [expr {[$core xMin] - [$die xMin]}]] - $core_margin) < 0.001 && abs([um [expr {[$core yMin] - [$die yMin]}]] - $core_margin) < 0.001 && abs([um [expr {[$die yMax] - [$core yMax]}]] - $core_margin) < 0.001} \
    [format "die %.2f x %.2f um with the block's %.2f um margins" [um [$die dx]] [um [$die dy]] $core_margin]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macros {[llength $macros] == 9} "[llength $macros] macros"
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set columns {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check macros {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED" || [$inst getPlacementStatus] eq "FIXED"} "$name fixed"
  check macros {[$inst getOrient] in {R0 MX}} "$name must face west (R0 or MX), found [$inst getOrient]"
  check macros {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
  set copy [lsearch -inline -glob $column_order [regsub {.*(u_copy_[abc]).*} $name {\1}]]
  set part [lsearch $stack_order [regsub {.*(u_sram_[a-z]+).*} $name {\1}]]
  check macros {$copy ne "" && $part >= 0} "$name belongs to a copy and a stack position"
  dict lappend columns $copy [list $part [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set previous_east ""
foreach copy $column_order {
  if {![dict exists $columns $copy]} {
    check macros 0 "column $copy is missing"
    continue
  }
  set stack [lsort -integer -index 2 [dict get $columns $copy]]
  set xs [lsort -unique [lmap item $stack { lindex $item 1 }]]
  check macros {[llength $xs] == 1} "column $copy stands in one column"
  check macros {[lmap item $stack { lindex $item 0 }] eq {0 1 2}} "column $copy holds bits 63:0, parity and bits 127:64 from the bottom up"
  set height [um [expr {[lindex $stack end 4] - [lindex $stack 0 2]}]]
  check macros {abs($height - $column_target) <= 0.5} [format "column %s is %.2f um tall" $copy $height]
  set above [um [expr {[$core yMax] - [lindex $stack end 4]}]]
  set below [um [expr {[lindex $stack 0 2] - [$core yMin]}]]
  check macros {abs($above - $below) <= 0.1} [format "column %s centred, %.2f um above and %.2f um below it" $copy $above $below]
  set west [lindex $xs 0]
  if {$previous_east ne ""} {
    set rows [expr {[um [expr {$west - $previous_east}]] - 2 * $macro_halo}]
    check macros {$rows >= 15.0} [format "%.2f um of rows west of column %s" $rows $copy]
    check macros {$west > $previous_east} "column $copy lies east of the one before"
  }
  set previous_east [lindex $stack 0 3]
}
check macros {$previous_east == [$core xMax]} "the last column is flush with the core's east edge"

# utilization of the rows outside the macros and the channels west of them
set channels {}
foreach copy $column_order {
  if {![dict exists $columns $copy]} continue
  set stack [lsort -integer -index 2 [dict get $columns $copy]]
  set west [expr {[lindex $stack 0 1] - int(round($macro_halo * $dbu))}]
  lappend channels [list [expr {$west - int(round($macro_channel * $dbu))}] [lindex $stack 0 2] $west [lindex $stack end 4]]
}
set channel_area 0.0
foreach box $channels {
  lassign $box xl yl xh yh
  set channel_area [expr {$channel_area + [um [expr {$xh - $xl}]] * [um [expr {$yh - $yl}]]}]
}
set outside 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  lassign [$inst getLocation] x y
  set inside 0
  foreach box $channels {
    lassign $box xl yl xh yh
    if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
      set inside 1
    }
  }
  if {!$inside} {
    set outside [expr {$outside + $area}]
  }
}
set row_utilization [expr {100.0 * $outside / ($core_width * $core_height - $macro_area - $channel_area)}]
# The crossbar's rows west of channel A on their own. The derivative's taller columns leave no rows
# above and below the channels, so nearly all of its cells outside the channels land here (53.3%
# by the specification's derivation, against 49.3% in the block's placement).
set west_edge [lindex [lsort -integer -index 0 $channels] 0 0]
set west_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  lassign [$inst getLocation] x y
  if {$x < $west_edge} {
    set west_cells [expr {$west_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set west_utilization [expr {100.0 * $west_cells / ([um [expr {$west_edge - [$core xMin]}]] * $core_height)}]
check outline {$west_utilization <= $west_limit} [format "utilization of the rows west of channel A %.1f%% (at most %.1f%%)" $west_utilization $west_limit]
lassign $row_band row_low row_high
check outline {$row_utilization >= $row_low && $row_utilization <= $row_high} [format "utilization of the rows outside the macro channels %.1f%% (%.0f%% to %.0f%%)" $row_utilization $row_low $row_high]
if {$channel_a_band ne ""} {
  lassign [lindex [lsort -integer -index 0 $channels] 0] xl yl xh yh
  set channel_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    lassign [$inst getLocation] x y
    if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
      set channel_cells [expr {$channel_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set channel_utilization [expr {100.0 * $channel_cells / ([um [expr {$xh - $xl}]] * [um [expr {$yh - $yl}]])}]
  lassign $channel_a_band channel_low channel_high
  check outline {$channel_utilization >= $channel_low && $channel_utilization <= $channel_high} \
    [format "utilization of channel A %.1f%% (%.0f%% to %.0f%%)" $channel_utilization $channel_low $channel_high]
}

# keep-outs: no standard cell and no row within the halo of a macro
set near 0
set rows_near 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {int(round($macro_halo * $dbu)) - 1}]
  set xl [expr {[$box xMin] - $halo}]
  set yl [expr {[$box yMin] - $halo}]
  set xh [expr {[$box xMax] + $halo}]
  set yh [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMin] < $xh && [$cell xMax] > $xl && [$cell yMin] < $yh && [$cell yMax] > $yl} {
      incr near
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $xh && [$area xMax] > $xl && [$area yMin] < $yh && [$area yMax] > $yl} {
      incr rows_near
    }
  }
}
check keepout {$near == 0} "$near cells within $macro_halo um of a macro"
check keepout {$rows_near == 0} "$rows_near rows within $macro_halo um of a macro"

# pins by interface
set die [$block getDieArea]
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {x y} {
  global die
  set distances [list [list left [expr {$x - [$die xMin]}]] [list right [expr {[$die xMax] - $x}]] \
    [list bottom [expr {$y - [$die yMin]}]] [list top [expr {[$die yMax] - $y}]]]
  lindex [lsort -integer -index 1 $distances] 0 0
}
set expected {
  issue_* left {} complete_* left {} retry_* left {} apb_* left {} scan_* left {}
  load_* bottom middle store_* top middle
}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend misplaced "$name (not placed)"
    continue
  }
  lassign $place x y layer
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 7} {
    lappend high_pins $name
  }
  set side [edge_of $x $y]
  if {$name in $west_corner_pins} {
    if {!($side in {left bottom} && [um [expr {$x - [$die xMin]}]] <= 5.0 && [um [expr {$y - [$die yMin]}]] <= 5.0)} {
      lappend misplaced "$name (not at the southwest corner)"
    }
    continue
  }
  set found 0
  foreach {pattern edge span} $expected {
    if {![string match $pattern $name]} continue
    set found 1
    if {$side ne $edge} {
      lappend misplaced "$name ($side, not $edge)"
    } elseif {$span eq "middle"} {
      set third [expr {[$die dx] / 3.0}]
      if {$x < [$die xMin] + $third || $x > [$die xMin] + 2 * $third} {
        lappend misplaced "$name (outside the middle third)"
      }
    }
  }
  if {!$found && $name ni {clk rst_n}} {
    lappend misplaced "$name (no interface)"
  }
}
check pins {[llength $misplaced] == 0} "pins on their interface's edge: [llength $misplaced] misplaced [lrange $misplaced 0 5]"
check layers {[llength $high_pins] == 0} "signal pins on M7 or below: [llength $high_pins] above"

# supply layers: M8 and M9 carry only the supply nets, and the supply pins are on M9
set high_signal 0
foreach net [expr {$::only_group in {"" layers} ? [$block getNets] : {}}] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_signal
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_signal
      }
    }
  }
}
check layers {$high_signal == 0} "no signal wiring above M7 ($high_signal shapes)"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  check layers {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"} "$supply pins on M9 straps ([lsort -unique $layers])"
}

# scan chains, traced in the layout from each scan output back to its scan input
proc pass_through {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

# What drives a net behind buffers and inverters: {port NAME inverters}, {INSTANCE PIN inverters} or {none}
proc source_of {net} {
  set inverters 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverters]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![pass_through $inst]} {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverters]
    }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      incr inverters
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none {} $inverters]
}

# clock port behind buffers and clock gates
proc clock_domain {inst} {
  while {1} {
    lassign [source_of [[$inst findITerm CLK] getNet]] source pin
    if {$source eq "port"} {
      return $pin
    }
    if {$source eq "none"} {
      return ""
    }
    set inst [[ord::get_db_block] findInst $source]
    if {[$inst findITerm CLK] eq "NULL"} {
      return ""
    }
  }
}

# A synchronizer's first stage takes its data from an asynchronous port or another domain.
proc first_stage {inst domain} {
  lassign [source_of [[$inst findITerm D] getNet]] source pin
  if {$source eq "port"} {
    return [expr {$pin in {rst_n apb_presetn}}]
  }
  if {$source eq "none"} {
    return 0
  }
  set driver [[ord::get_db_block] findInst $source]
  expr {[[$driver getMaster] isSequential] && [$driver findITerm CLK] ne "NULL" && [clock_domain $driver] ne $domain}
}

# A spare flip-flop that a metal-only change put on a chain is traced like any other; the spares
# that no chain contains are counted apart.
set scan_cells {}
set plain_flops {}
set spare_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_cells [$inst getName] 0
    if {[string match spare_r* [$inst getName]]} {
      lappend spare_cells [$inst getName]
    }
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
check scan {[llength $plain_flops] == 0} "every flip-flop is a scan flip-flop ([llength $plain_flops] are not)"

set recorded {}
if {[file exists $scan_chain_file]} {
  set file [open $scan_chain_file]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set recorded [lindex $line 1] [lrange $line 5 6]
    }
  }
  close $file
}
check scan {[dict size $recorded] == $clk_chains + $apb_chains} "$scan_chain_file lists [dict size $recorded] chains"

set domain_count [dict create clk 0 apb_pclk 0]
for {set index 0} {$index < $clk_chains + $apb_chains} {incr index} {
  set label "chain $index"
  set bterm [$block findBTerm "scan_out\[$index\]"]
  lassign [source_of [$bterm getNet]] source pin inverters
  set cells {}
  set domains {}
  while {$source ne "port" && $source ne "none" && [dict exists $scan_cells $source] && $pin eq "QN"} {
    if {[dict get $scan_cells $source]} break
    dict set scan_cells $source 1
    set inst [$block findInst $source]
    lappend cells $inst
    lappend domains [clock_domain $inst]
    incr inverters
    lassign [source_of [[$inst findITerm SI] getNet]] source pin more
    incr inverters $more
  }
  set length [llength $cells]
  set domains [lsort -unique $domains]
  check scan {$source eq "port" && $pin eq "scan_in\[$index\]"} "$label runs from scan_in\[$index\] to scan_out\[$index\] ($length cells)"
  check scan {[llength $domains] == 1 && [lindex $domains 0] in {clk apb_pclk}} "$label keeps to one clock domain ($domains)"
  if {[llength $domains] == 1 && [dict exists $domain_count $domains]} {
    dict incr domain_count $domains
  }
  if {$length > 0} {
    check scan {![first_stage [lindex $cells 0] [lindex $domains 0]]} "$label does not end on a synchronizer's first stage"
  }
  check scan {[dict exists $recorded $index] && [dict get $recorded $index] eq [list $length $inverters]} \
    "$label has $length cells and $inverters inversions as recorded ([expr {[dict exists $recorded $index] ? [dict get $recorded $index] : {none}}])"
}
set spare_flops 0
foreach name $spare_cells {
  if {![dict get $scan_cells $name]} {
    incr spare_flops
    dict unset scan_cells $name
  }
}
set chained_spares [expr {[llength $spare_cells] - $spare_flops}]
set left [llength [lsearch -all [dict values $scan_cells] 0]]
check scan {$left == 0} "every scan flip-flop but the $spare_flops spares outside the chains is on a chain ($left are not; $chained_spares spares on chains)"
check scan {[dict get $domain_count clk] == $clk_chains && [dict get $domain_count apb_pclk] == $apb_chains} \
  "[dict get $domain_count clk] clk chains and [dict get $domain_count apb_pclk] apb_pclk chains"

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
