# every VDD strap moved 100 um east
/^  PIN VDD$/,/^  END VDD$/ s/RECT  \([0-9]\)/RECT  1\1/
