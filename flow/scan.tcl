# Scan: DFFHQN to SDFH after the floorplan, a first placement, then chains stitched by location,
# 8 in the clk domain and 1 in the apb_pclk domain
source flow/settings.tcl
set start $flow_dir/5_pdn.odb
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [$block findNet scan_en]

# swap
array set scan_twin $scan_master_map
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists scan_twin($name)]} continue
  # The scan flop has more pins, so it replaces the flop under the same name rather than swapping masters.
  set register [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_twin($name)] $register]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# A flip-flop created by odb has no supply connections until the rules are applied again.
global_connect

global_placement -density $place_density {*}[expr {$place_seed ne "" ? [list -random_seed $place_seed] : {}}]

source flow/chains.tcl

# A synchronizer's first stage takes its data straight from an asynchronous port or another domain.
proc first_stage {inst domain} {
  lassign [chain_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n apb_presetn}}]
  }
  expr {$kind eq "cell" && [[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL" &&
    [chain_clock $source] ne $domain}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain serves one horizontal band of the domain's registers, out east along the band's upper
# half and back west along its lower half, so that both ends lie near the scan pins on the west edge.
proc band_chains {insts count} {
  set by_height [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set size [expr {int(ceil([llength $by_height] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $by_height [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [gate_runs [lsort -integer -index 1 [lrange $band $half end]] 1]
    set homeward [gate_runs [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] -1]
    lappend chains [lmap item [concat $outward $homeward] { lindex $item 0 }]
  }
  return $chains
}

# A shift between registers behind different clock gates sees the skew between the gates' branches,
# and such steps took nearly all of the 1,900 hold buffers on scan inputs, while steps within one
# gate's registers took almost none. So within each stretch of scan_bin_width along the band the
# registers are taken gate by gate, nearest first, starting with the gate that ended the last stretch.
proc clock_gate_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}
}

proc gate_runs {items direction} {
  global scan_bin_width block
  set width [expr {int($scan_bin_width * [$block getDbUnitsPerMicron])}]
  set bins [dict create]
  foreach item $items {
    dict lappend bins [expr {[lindex $item 1] / $width}] [concat $item [clock_gate_of [lindex $item 0]]]
  }
  set order [lsort -integer [dict keys $bins]]
  if {$direction < 0} {
    set order [lreverse $order]
  }
  set result {}
  set gate ""
  set x ""
  set y ""
  foreach bin $order {
    set left [dict get $bins $bin]
    while {[llength $left] > 0} {
      # nearest register of the current gate, or else the nearest of any
      set best -1
      set best_cost 1e30
      set index 0
      foreach item $left {
        lassign $item inst item_x item_y item_gate
        set cost [expr {$x eq "" ? $direction * $item_x : abs($item_x - $x) + abs($item_y - $y)}]
        if {$item_gate ne $gate} {
          set cost [expr {$cost + 1e12}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $index
        }
        incr index
      }
      lassign [lindex $left $best] inst x y gate
      lappend result [list $inst $x $y]
      set left [lreplace $left $best $best]
    }
  }
  return $result
}

# Drivers left without loads when a scan output is rewired (the RTL ties the scan outputs low)
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

proc stitch {chain in_port out_port} {
  global block
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  remove_unloaded $old
}

# registers by domain
set registers [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [chain_clock $inst]
  if {![dict exists $registers $domain]} {
    error "scan: [$inst getName] is clocked from '$domain'"
  }
  dict lappend registers $domain $inst
}

# chains
set chains [concat \
  [lmap chain [band_chains [dict get $registers clk] $clk_chains] { list clk $chain }] \
  [lmap chain [band_chains [dict get $registers apb_pclk] $apb_chains] { list apb_pclk $chain }]]

set index 0
foreach entry $chains {
  lassign $entry domain chain
  # A chain must not end on a synchronizer's first stage: move the last other register to the end.
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $chain $last] $domain]} break
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  stitch $chain "scan_in\[$index\]" "scan_out\[$index\]"
  puts "scan: chain $index ($domain) has [llength $chain] registers"
  incr index
}
write_scan_chains $stitch_chain_file [llength $chains]
check_supply

save_stage 6_scan
