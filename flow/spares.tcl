# Spare cells: groups on a grid over the logic area, inserted after global placement and repair,
# legalized with the other cells and then fixed. Every input of a group's spares is on the group's
# TIELO net, every output is open, and the gates are kept from repair; the flip-flops stay free,
# since the tree builder stops on a kept flip-flop, and their clock pins are tied like the rest.
# Names: spare_rR_cC_KIND_N for a spare, spare_rR_cC_tielo and spare_rR_cC_tiehi for the ties,
# spare_rR_cC_tie0 for the tie net (row R from the south, column C from the west).

# stretches of the core in x that no macro or its halo covers, at least one group's width wide
proc spare_stretches {block halo_dbu min_width_dbu} {
  set core [$block getCoreArea]
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend covered [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box xMax] + $halo_dbu}]]
  }
  set stretches {}
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span lo hi
    if {$lo - $x >= $min_width_dbu} {
      lappend stretches [list $x $lo]
    }
    set x [expr {max($x, $hi)}]
  }
  if {[$core xMax] - $x >= $min_width_dbu} {
    lappend stretches [list $x [$core xMax]]
  }
  return $stretches
}

# evenly spaced centres, at most pitch apart, in lo..hi
proc spare_centres {lo hi pitch} {
  set count [expr {int(ceil(($hi - $lo) / double($pitch)))}]
  set step [expr {($hi - $lo) / double($count)}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [expr {int($lo + ($i + 0.5) * $step)}]
  }
  return $centres
}

proc insert_spares {} {
  global spare_kinds spare_pitch_x spare_pitch_y spare_group_rows macro_halo row_height
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tielo [$db findMaster TIELOx1_ASAP7_75t_L]
  set tiehi [$db findMaster TIEHIx1_ASAP7_75t_L]
  set columns {}
  foreach stretch [spare_stretches $block [expr {int($macro_halo * $dbu)}] [expr {int(5.0 * $dbu)}]] {
    lassign $stretch lo hi
    lappend columns {*}[spare_centres $lo $hi [expr {$spare_pitch_x * $dbu}]]
  }
  set rows [spare_centres [$core yMin] [$core yMax] [expr {$spare_pitch_y * $dbu}]]
  set row_dbu [expr {int(round($row_height * $dbu))}]
  set groups 0
  set spares 0
  set r 0
  foreach y $rows {
    set c 0
    foreach x $columns {
      set group spare_r${r}_c${c}
      # the group's cells in spare_group_rows rows of about equal width, centred on the grid point
      set cells {}
      foreach {master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spares: no master $master_name"
        }
        set kind [regsub {_ASAP7_75t_L$} $master_name ""]
        for {set n 0} {$n < $count} {incr n} {
          lappend cells [list ${group}_${kind}_$n $master]
        }
      }
      lappend cells [list ${group}_tielo $tielo] [list ${group}_tiehi $tiehi]
      set total 0
      foreach cell $cells {
        incr total [[lindex $cell 1] getWidth]
      }
      set row_width [expr {$total / $spare_group_rows}]
      set tie_net [odb::dbNet_create $block ${group}_tie0]
      set row 0
      set offset 0
      set base_y [expr {$y - $spare_group_rows * $row_dbu / 2}]
      foreach cell $cells {
        lassign $cell name master
        set inst [odb::dbInst_create $block $master $name]
        if {$offset > 0 && $offset + [$master getWidth] > $row_width && $row < $spare_group_rows - 1} {
          incr row
          set offset 0
        }
        $inst setLocation [expr {$x - $row_width / 2 + $offset}] [expr {$base_y + $row * $row_dbu}]
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        if {$name eq "${group}_tielo"} {
          [$inst findITerm L] connect $tie_net
        } elseif {$name ne "${group}_tiehi"} {
          incr spares
        }
      }
      incr groups
      incr c
    }
    incr r
  }
  # gates and ties kept from repair and sizing; the flip-flops stay free for the tree builder
  set kept {}
  foreach cell [get_cells spare_r*] {
    if {![string match *_SDFHx* [get_full_name $cell]]} {
      lappend kept $cell
    }
  }
  set_dont_touch $kept
  set_dont_touch [get_nets spare_r*_tie0]
  puts "spares: $spares spare cells in $groups groups, [llength $columns] columns by [llength $rows] rows"
}

# after legalization: no spare moves again (FIRM, written FIXED in the DEF)
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_r* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed cells fixed"
}
