# the first net of three or more pins loses its last pin, with its routes kept
# expect: untouched nets with other connections: 1 
/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }
inside && !done && $1 == "-" {
  pins = 0
  for (i = 3; i + 3 <= NF && $i == "(" && $(i + 3) == ")"; i += 4) {
    pins++
    last = i
  }
  if (pins >= 3) {
    $last = $(last + 1) = $(last + 2) = $(last + 3) = ""
    $0 = "    " $0
    done = 1
  }
}
{ print }
