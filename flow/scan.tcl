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

global_placement -density $place_density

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
    set outward [lsort -integer -index 1 [lrange $band $half end]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    lappend chains [lmap item [concat $outward $homeward] { lindex $item 0 }]
  }
  return $chains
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
