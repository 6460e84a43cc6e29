# expect: scan
# A register of chain 0 takes its scan input from the apb_pclk chain
set file [open $::build/place/scan_chains.txt]
set chain -1
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
  } elseif {[string trim $line] ne "" && ![string match #* $line]} {
    dict lappend cells $chain [string trim $line]
  }
}
close $file
set victim [$block findInst [lindex [dict get $cells 0] 10]]
set donor [$block findInst [lindex [dict get $cells 8] 5]]
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect [[$donor findITerm QN] getNet]
