# a supply strap added on M5, 0.54 um east of the first M5 stripe
# expect: supply wires changed on M5
/^SPECIALNETS / { inside = 1 }
/^END SPECIALNETS/ { inside = 0 }
{ print }
inside && !done && $NF != ";" && / M5 [1-9][0-9]* \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/ {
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
