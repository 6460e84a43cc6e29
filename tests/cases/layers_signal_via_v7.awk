# a VIA78 added to the first routed signal net
# expect: signal vias changed on V7
/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }
{ print }
inside && !done && $2 == "ROUTED" && $4 == "(" && $5 ~ /^[0-9]+$/ && $6 ~ /^[0-9]+$/ && $NF != ";" {
  print "      NEW M7 ( " $5 " " $6 " ) VIA78"
  done = 1
}
