# a net that no patch line names, with the section count raised to match
# expect: new nets not touched
/^NETS [0-9]+ ;/ {
  print "NETS " $2 + 1 " ;"
  print "    - layers_selftest_net + USE SIGNAL ;"
  next
}
{ print }
