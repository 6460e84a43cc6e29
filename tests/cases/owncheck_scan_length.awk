# chain 2 recorded one cell longer than it is
# expect: scan_shift: FAIL.*chain 2 does not shift
$1 == "chain" && $2 == 2 { $6 += 1 }
{ print }
