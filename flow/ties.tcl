# Shared tie cells at the SRAM pins
# Repair gives every constant pin its own tie cell, which puts some 720 cells along the macros'
# west edges for the write masks and the parity macros' unused data bits. Neighbouring pins of one
# macro share a tie instead, placed beside them, and the shared nets are kept from repair.

proc share_macro_ties {macro_master group_size span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {int($span_um * $dbu)}]
  set before 0
  set kept 0
  set shared_nets {}
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]} }]
  foreach macro $macros {
    set west [[$macro getBBox] xMin]
    foreach kind {TIEHI TIELO} {
      # constant pins of this kind, bottom to top
      set pins {}
      foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ${kind}* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $y $iterm]
      }
      set pins [lsort -integer -index 0 $pins]
      incr before [llength $pins]

      # groups of up to group_size pins within span
      set groups {}
      set group {}
      foreach pin $pins {
        if {[llength $group] == $group_size || ([llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > $span)} {
          lappend groups $group
          set group {}
        }
        lappend group $pin
      }
      if {[llength $group] > 0} {
        lappend groups $group
      }

      foreach group $groups {
        set keep_net [[lindex $group 0 1] getNet]
        set keep_tie [[$keep_net getFirstOutput] getInst]
        foreach pin [lrange $group 1 end] {
          set iterm [lindex $pin 1]
          set old_net [$iterm getNet]
          set old_tie [[$old_net getFirstOutput] getInst]
          $iterm disconnect
          $iterm connect $keep_net
          odb::dbInst_destroy $old_tie
          odb::dbNet_destroy $old_net
        }
        set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        $keep_tie setLocation [expr {$west - int(2.0 * $dbu)}] $middle
        $keep_tie setPlacementStatus PLACED
        lappend shared_nets [$keep_net getName]
        incr kept
      }
    }
  }
  if {[llength $shared_nets] > 0} {
    set_dont_touch [get_nets $shared_nets]
  }
  puts "ties: $before macro pins on their own tie cells, now $kept tie cells"
}
