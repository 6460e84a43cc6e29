# the first VSS strap on M9 narrowed by 10 nm on its west side
/^  PIN VSS$/,/^  END VSS$/ {
  0,/RECT  [0-9]/ s/RECT  \([0-9]*\)\.\([0-9]\)3 /RECT  \1.\24 /
}
