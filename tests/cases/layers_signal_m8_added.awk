# an M8 wire added to the first routed signal net
# expect: signal wires changed on M8
/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }
{ print }
inside && !done && $2 == "ROUTED" && $4 == "(" && $5 ~ /^[0-9]+$/ && $6 ~ /^[0-9]+$/ && $NF != ";" {
  print "      NEW M8 ( " $5 " " $6 " ) ( " $5 + 800 " * )"
  done = 1
}
