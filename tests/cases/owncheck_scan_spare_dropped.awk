# the chain trace leaves out the spare flip-flop that its chain holds, as one cell shorter
# expect: scan_shift: FAIL.*does not shift
# applies: spare_r
{ lines[++n] = $0 }
$1 == "chain" { header = n }
/^  spare_r/ && !spare { spare = n; spare_header = header }
END {
  for (i = 1; i <= n; i++) {
    if (i == spare) continue
    if (i == spare_header) {
      $0 = lines[i]
      $6 -= 1
      $7 -= 1
      print
      continue
    }
    print lines[i]
  }
}
