# expect: scan
# The register after a chain's spare flip-flop takes the spare's own scan input, so the chain skips it
set bypassed 0
foreach inst [$block getInsts] {
  if {$bypassed || ![string match spare_r*SDFH* [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && !$bypassed} {
      $iterm disconnect
      $iterm connect [[$inst findITerm SI] getNet]
      set bypassed 1
    }
  }
}
if {!$bypassed} {
  puts "damage: none, no spare flip-flop drives a scan input"
}
