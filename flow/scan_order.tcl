# Scan order by leaf clock net, once the clock tree stands
#
# A shift from one leaf net to another sees the skew between the two leaves, and in shift mode
# such steps took two thirds of the block's hold cells. Each chain keeps its registers, its first
# net and its last register (never a synchronizer's first stage), and takes its registers leaf
# net by leaf net, the nearest register first. The leaves follow the order of their registers
# along the old chain, but of the next scan_leaf_window leaves the chain takes the latest one that
# is clocked no later than the leaf it leaves, so that most steps between leaves shift into a
# register clocked earlier (at the fast corner), which helps hold. Where none is, it takes the
# latest of them, which leaves the most room for the steps after.

proc chain_registers {index} {
  set block [ord::get_db_block]
  lassign [chain_source [[$block findBTerm "scan_out\[$index\]"] getNet]] kind source pin
  set cells {}
  while {$kind eq "cell" && $pin eq "QN"} {
    set cells [linsert $cells 0 $source]
    lassign [chain_source [[$source findITerm SI] getNet]] kind source pin
  }
  if {$kind ne "port"} {
    error "scan_order: chain $index does not start at a port"
  }
  return $cells
}

proc leaf_order {cells window} {
  set last [lindex $cells end]
  set groups [dict create]
  set index 0
  foreach inst [lrange $cells 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $inst $index {*}[location $inst]]
    incr index
  }
  set leaves {}
  dict for {leaf members} $groups {
    set sum 0
    set arrival 0.0
    foreach member $members {
      incr sum [lindex $member 1]
      set arrival [expr {$arrival + [get_property [get_pins "[[lindex $member 0] getName]/CLK"] arrival_min_rise]}]
    }
    lappend leaves [list $leaf [expr {double($sum) / [llength $members]}] [expr {$arrival / [llength $members]}]]
  }
  set leaves [lsort -real -index 1 $leaves]

  set order {}
  lassign [location [lindex $cells 0]] x y
  set clocked 1e30
  while {[llength $leaves] > 0} {
    set best ""
    set best_late ""
    foreach candidate [lrange $leaves 0 [expr {$window - 1}]] {
      set arrival [lindex $candidate 2]
      if {$arrival <= $clocked && ($best eq "" || $arrival > [lindex $best 2])} {
        set best $candidate
      }
      if {$best_late eq "" || $arrival > [lindex $best_late 2]} {
        set best_late $candidate
      }
    }
    if {$best eq ""} {
      set best $best_late
    }
    set leaves [lsearch -all -inline -not -exact $leaves $best]
    set clocked [lindex $best 2]
    set left [dict get $groups [lindex $best 0]]
    while {[llength $left] > 0} {
      set nearest 0
      set nearest_cost 1e30
      set position 0
      foreach member $left {
        set cost [expr {abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y)}]
        if {$cost < $nearest_cost} {
          set nearest_cost $cost
          set nearest $position
        }
        incr position
      }
      lassign [lindex $left $nearest] inst index x y
      lappend order $inst
      set left [lreplace $left $nearest $nearest]
    }
  }
  lappend order $last
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers and inverters left without loads on the old scan paths
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded_buffers $input
  }
}

proc order_chains_by_leaf {chain_count window} {
  set steps_before 0
  set steps_after 0
  set later_before 0
  set later_after 0
  set registers 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set cells [chain_registers $index]
    set head [[[lindex $cells 0] findITerm SI] getNet]
    set order [leaf_order $cells $window]
    foreach list [list $cells $order] counter {steps_before steps_after} later {later_before later_after} {
      set previous ""
      foreach inst $list {
        set leaf [[$inst findITerm CLK] getNet]
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
          if {$arrival > $previous_arrival} {
            incr $later
          }
        }
        set previous $leaf
        set previous_arrival $arrival
      }
    }
    set old_nets {}
    set previous $head
    foreach inst $order {
      set pin [$inst findITerm SI]
      set old [$pin getNet]
      if {$old ne $previous} {
        $pin disconnect
        $pin connect $previous
        lappend old_nets $old
      }
      set previous [[$inst findITerm QN] getNet]
    }
    foreach net [lsort -unique $old_nets] {
      remove_unloaded_buffers $net
    }
    incr registers [llength $order]
  }
  puts "scan_order: $registers registers; steps between leaf nets $steps_before before, $steps_after after;\
    into a later leaf $later_before before, $later_after after"
}
