# expect: outline
# only: vxu_c
# A thousand flip-flops of the crossbar's rows moved into channel A, which then holds more than
# the shorter outline's derivation allows
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set west [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
set low [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set x [expr {$west - 1080 - 8000}]
set y [expr {$low + 2700}]
set moved 0
foreach inst [$block getInsts] {
  if {$moved >= 1000} break
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED" || [lindex [$inst getLocation] 0] >= $west - 17280} continue
  $inst setLocation [expr {$x + ($moved % 10) * 600}] [expr {$y + ($moved / 10) * 270}]
  incr moved
}
