# every chain recorded with one inversion more than it has
# expect: scan_shift: FAIL, .*every bit inverted
$1 == "chain" { $7 += 1 }
{ print }
