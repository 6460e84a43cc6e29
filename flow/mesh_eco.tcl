# Supply mesh change on a routed layout: the plan's shapes replace the M8 straps and their V7 and
# V8 arrays, and add straps where it found room. No cell, pin or signal wire changes.
source flow/settings.tcl
set start $::env(mesh_base)
set plan_file $::env(mesh_plan)
set out_dir $::env(mesh_out)
source flow/setup.tcl
file mkdir $out_dir

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set signal_wires_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr signal_wires_before [[$net getWire] getLength]
  }
}

# removals
set plan [open $plan_file]
set lines [split [read $plan] \n]
close $plan
set removed 0
foreach line $lines {
  if {[lindex $line 0] ne "remove"} continue
  set what [lindex $line 1]
  set layers [lrange $line 2 end]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set doomed {}
      foreach box [$swire getWires] {
        if {$what eq "wires" && ![$box isVia]} {
          if {[lsearch -exact $layers [[$box getTechLayer] getName]] >= 0} {
            lappend doomed $box
          }
        } elseif {$what eq "vias" && [$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL"} {
            foreach via_box [$via getBoxes] {
              set layer [$via_box getTechLayer]
              if {$layer ne "NULL" && [$layer getType] eq "CUT" && [lsearch -exact $layers [$layer getName]] >= 0} {
                lappend doomed $box
                break
              }
            }
          }
        }
      }
      foreach box $doomed {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

# new vias, straps and arrays
set added_wires 0
set added_vias 0
foreach line $lines {
  switch -- [lindex $line 0] {
    remove {}
    via {
      set via [odb::dbVia_create $block [lindex $line 1]]
      foreach {layer_name x1 y1 x2 y2} [lrange $line 2 end] {
        odb::dbBox_create $via [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
      }
    }
    wire {
      lassign $line verb net_name layer_name x1 y1 x2 y2
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE
      incr added_wires
    }
    place {
      lassign $line verb net_name via_name x y
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      odb::dbSBox_create $swire [$block findVia $via_name] $x $y STRIPE
      incr added_vias
    }
    "" {}
    default {
      error "mesh_eco: unread plan line: $line"
    }
  }
}
puts "mesh_eco: $removed supply shapes removed, $added_wires straps and $added_vias via arrays added"

# the signal routes must be untouched
set signal_wires_after 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr signal_wires_after [[$net getWire] getLength]
  }
}
if {$signal_wires_after != $signal_wires_before} {
  error "mesh_eco: signal wire length changed from $signal_wires_before to $signal_wires_after"
}

check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/vxu.odb
write_def $out_dir/vxu.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out_dir/vxu.v

# the new shapes against the routed wires, by the detailed router's rules
drt::check_drc -output_file $out_dir/drc.rpt
set report [open $out_dir/drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] {violation type*}]]
close $report
puts "mesh_eco: $violations violations of the router's rules"
if {$violations > 0} {
  error "mesh_eco: $violations violations of the router's rules, see $out_dir/drc.rpt"
}
