# the first 20 routed signal nets each get a short M2 wire; the bound is the count the pair
# itself moved, so that these nets alone take it over
# moved-bound: clean
# expect: moved nets over the bound
/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }
{ print }
inside && added < 20 && $2 == "ROUTED" && $4 == "(" && $5 ~ /^[0-9]+$/ && $6 ~ /^[0-9]+$/ && $NF != ";" {
  print "      NEW M2 ( " $5 " " $6 " ) ( " $5 + 36 " * )"
  added++
}
