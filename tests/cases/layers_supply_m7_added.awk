# a supply strap added on M7, 0.54 um east of the first M7 stripe, which a change of signal routes alone must refuse
# expect: supply wires changed on M7
# needs: --supply-kept
/^SPECIALNETS / { inside = 1 }
/^END SPECIALNETS/ { inside = 0 }
{ print }
inside && !done && $NF != ";" && / M7 [1-9][0-9]* \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/ {
  if ($1 == "+") {
    $1 = ""
    $2 = "NEW"
  }
  for (i = 1; i <= NF; i++)
    if ($i == "(")
      $(i + 1) += 540
  print "      " $0
  done = 1
}
