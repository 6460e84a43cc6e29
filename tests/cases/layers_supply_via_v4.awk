# a VIA45 added to the supply mesh beside its first via
# expect: supply vias changed on V4
/^SPECIALNETS / { inside = 1 }
/^END SPECIALNETS/ { inside = 0 }
{ print }
inside && !done && $1 == "NEW" && $(NF - 4) == "(" && $(NF - 1) == ")" && $NF ~ /^[A-Za-z]/ {
  print "      NEW M4 0 + SHAPE STRIPE ( " $(NF - 3) + 540 " " $(NF - 2) " ) VIA45"
  done = 1
}
