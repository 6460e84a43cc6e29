# One static IR solve of a rail with the bumps at one alignment, for ranking alignments and grids.
# The environment names the database, the rail, a file of instance powers (instance and watts on each
# line) and a file of sources (layer and box in database units on each line).

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $env(rank_def)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $env(rank_net)]

# sheet and via resistances of the sign-off extraction, ohms
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# The table names instances without escapes.
set watts [dict create]
set powers [open $env(rank_power)]
while {[gets $powers line] >= 0} {
    dict set watts {*}$line
}
close $powers
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0}]
    if {$power > 0} {
        psm::set_inst_power $inst [sta::cmd_scene] $power
    } elseif {[info exists env(rank_network)]} {
        # The network writer fails on a cell without current, so fill, taps and idle cells leave.
        odb::dbInst_destroy $inst
    }
}

# The solver feeds a net over all of its pins, so the pins become wires and the bumps the only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set sources [open $env(rank_sources)]
while {[gets $sources line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
close $sources
$pin setPlacementStatus FIRM

# with a network file named, the resistor network and its currents are written for flow/ir_breakdown.py
if {[info exists env(rank_network)]} {
    analyze_power_grid -net $env(rank_net) -voltage_file $env(rank_voltages) -enable_em -em_outfile $env(rank_currents)
    write_pg_spice -net $env(rank_net) $env(rank_network)
} else {
    analyze_power_grid -net $env(rank_net) -voltage_file $env(rank_voltages)
}
