# expect: keepout
# A standard cell moved against the west edge of a macro
set macro [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }] 0]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_r* [$inst getName]]} {
    set box [$macro getBBox]
    $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth] - 100}] [expr {[$box yMin] + 2700}]
    break
  }
}
