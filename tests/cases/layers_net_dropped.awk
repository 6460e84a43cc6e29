# the first one-line statement of NETS dropped, the section count kept
# expect: NETS declares [0-9]+ nets, [0-9]+ read
/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }
inside && !done && $1 == "-" && $NF == ";" {
  done = 1
  next
}
{ print }
