# expect: macros
# The top macro of column C turned round, its pins facing east
foreach inst [$block getInsts] {
  if {[string match *u_copy_c*u_sram_hi* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
