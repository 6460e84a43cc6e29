# the first M9 strap of the supply mesh 1.08 um to the east
# expect: M9 wires changed
/^SPECIALNETS / { inside = 1 }
/^END SPECIALNETS/ { inside = 0 }
inside && !done && / M9 [1-9][0-9]* \+ SHAPE [A-Z]+ \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/ {
  for (i = 1; i <= NF; i++)
    if ($i == "(")
      $(i + 1) += 1080
  $0 = "      " $0
  done = 1
}
{ print }
