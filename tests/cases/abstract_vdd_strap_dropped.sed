# one VDD strap on M9 left out of the supply pin
/^  PIN VDD$/,/^  END VDD$/ {
  /RECT  1[0-9][0-9]\./ {
    x
    /dropped/ { x; b }
    s/.*/dropped/
    x
    d
  }
}
