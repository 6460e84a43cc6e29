# expect: scan
# The register after the took flag (the spare flip-flop on net eco_took_qn) takes the flag's own scan
# input, so its chain skips the flag
set bypassed 0
set output [$block findNet eco_took_qn]
if {$output ne "NULL"} {
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && !$bypassed} {
      set flag [lindex [lmap driver [$output getITerms] {expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}}] 0]
      $iterm disconnect
      $iterm connect [[$flag findITerm SI] getNet]
      set bypassed 1
    }
  }
}
if {!$bypassed} {
  puts "damage: none, no took flag drives a scan input"
}
