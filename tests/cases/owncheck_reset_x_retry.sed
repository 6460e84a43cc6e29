# retry_valid's register without reset: its data input is tied to its own output, so it keeps its start value
# expect: retry_valid
/\\u_retire\.retry_valid_q\$/{
  :instance
  /;/!{
    N
    b instance
  }
  s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
}
