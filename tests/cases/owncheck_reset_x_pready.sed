# apb_pready's register without reset: its data input is tied to its own output, so it keeps its start value
# expect: apb_pready
/\\u_apb\.ready_q\$/{
  :instance
  /;/!{
    N
    b instance
  }
  s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
}
