# a keyword that DEF does not have, in the first net of NETS that names its use
# expect: unread.*USAGE
/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }
inside && !done && /\+ USE SIGNAL/ {
  sub(/\+ USE SIGNAL/, "+ USAGE SIGNAL")
  done = 1
}
{ print }
