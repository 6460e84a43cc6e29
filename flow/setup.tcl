# Libraries, design and constraints of a layout stage; the caller sources settings.tcl and sets start

if {[file extension $start] eq ".odb"} {
  read_db $start
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}
# From the clock tree on, a stage sets corners and times the slow and the fast corner together.
if {[info exists corners] && [llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [expr {[info exists corners] ? [dict get $corner_libs $corners] : $libs}] {
    read_liberty $lib
  }
}
if {[file extension $start] ne ".odb"} {
  read_verilog $start
  link_design $top
}

# constraints
# The timer only warns about a name that matches nothing and then drops the command, so every
# warning while the SDC is read stops the stage.
set ::clock_tree_built [expr {[info exists tree_built] && $tree_built}]
set ::scan_enable_free 1
utl::redirectStringBegin
set sdc_failed [catch {read_sdc $sdc_func} sdc_error]
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
set sdc_warnings [lsearch -all -inline -glob [split $sdc_messages \n] {*WARNING*}]
if {[llength $sdc_warnings] > 0} {
  error "setup: $sdc_func gave [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}

source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops any drop analysis on the mesh;
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use $dont_use
if {[file extension $start] eq ".odb"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Steps that only some routers offer come from the tool layer, and are skipped without it.
proc align_layout_tracks {} {}
proc report_late_registers {file_name} {}
proc keep_net_layers {nets layers} {}
proc clock_tree_options {max_skew} {}
proc hold_repair_options {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

# Endpoints that no check reaches. check_setup also lists the reset synchronizers' first stages,
# which only a set_max_delay bounds, so an endpoint counts as open only if it has no slack at all.
proc check_endpoints {} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set lines [split [utl::redirectStringEnd] \n]
  set open {}
  set bounded 0
  foreach line $lines {
    if {![string match "  *" $line]} continue
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object ne "" && [get_property $object slack_max] < 1e20} {
      incr bounded
    } else {
      lappend open $name
    }
  }
  puts "endpoints: [llength $open] unconstrained, $bounded bounded by set_max_delay alone"
  if {[llength $open] > 0} {
    error "endpoints: unconstrained [lrange $open 0 9]"
  }
}

# macros placed inside the core, on the manufacturing grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name off the manufacturing grid"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  puts "macros: [expr {[llength $placed] / 2}] placed, [llength $faults] faults"
  if {[llength $faults] > 0} {
    error "macros: [join [lrange $faults 0 9] {; }]"
  }
}

# every supply pin of every instance on a net of its own kind
proc check_supply {} {
  set open {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "supply: $pins pins, [llength $open] unconnected"
  if {[llength $open] > 0} {
    error "supply: unconnected [lrange $open 0 9]"
  }
}

# figures for the run table
proc write_summary {file_name} {
  global tap_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $tap_master || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set summary [open $file_name w]
  puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "hold_ps [format %.1f [sta::worst_slack -min]]"
  puts $summary "cells $cells"
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  puts $summary "slvt_pct [format %.1f $slvt_pct]"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  close $summary
  if {$slvt_pct > $::max_slvt_pct} {
    puts [format "summary: SLVT at %.1f%% of the cells, over the limit of %d%%" $slvt_pct $::max_slvt_pct]
  }
}

# depth and widest stage of the buffer tree from a port to its loads
proc port_tree {port} {
  set depth 0
  set widest 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set loads 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr loads
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
    if {[llength $nets] > 0} {
      incr depth
    }
  }
  list $loads $depth $widest
}
