#!/bin/sh
# Damaged copies of a changed DEF, each of which layer_diff.py must refuse for its case's reason
# usage: layer_diff_selftest.sh START CHANGED TOUCHED BOUND OUTDIR [OPTION]
# OPTION is passed to every comparison; a case with a "# needs: OPTION" line runs only with it.
if [ $# -ne 5 ] && [ $# -ne 6 ]; then
  echo "usage: $0 START CHANGED TOUCHED BOUND OUTDIR [OPTION]"
  exit 2
fi
start=$1
changed=$2
touched=$3
bound=$4
out=$5
option=${6:-}
flow=$(dirname "$0")
cases=$(ls "$flow"/../tests/cases/layers_*.sed "$flow"/../tests/cases/layers_*.awk 2>/dev/null)
if [ -z "$cases" ]; then
  echo "layer_diff_selftest: FAIL, no cases"
  exit 1
fi
mkdir -p "$out"
failed=0

# the pair as it is must pass, or the refusals below prove nothing
python3 "$flow/layer_diff.py" "$start" "$changed" --touched "$touched" --moved-bound "$bound" \
  --moved "$out/moved.txt" $option > "$out/clean.log" 2>&1
status=$?
verdict=$(grep '^layer_diff: \(PASS\|FAIL\)' "$out/clean.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "layer_diff: PASS" ]; then
  echo "clean pair: not passed: ${verdict:-$(tail -1 "$out/clean.log")}"
  failed=1
else
  echo "clean pair: passed, $(wc -l < "$out/moved.txt") moved nets"
fi
moved=$(cat "$out/moved.txt" 2>/dev/null | wc -l)

for case in $cases; do
  name=$(basename "$case")
  name=${name%.*}
  expect=$(sed -n 's/^# expect: //p' "$case")
  case_bound=$(sed -n 's/^# moved-bound: //p' "$case")
  if [ "$case_bound" = clean ]; then
    case_bound=$moved
  fi
  needs=$(sed -n 's/^# needs: //p' "$case")
  if [ -n "$needs" ] && [ "$needs" != "$option" ]; then
    echo "$name: not applicable, needs $needs"
    continue
  fi
  if [ -z "$expect" ]; then
    echo "$name: no expect line"
    failed=1
    continue
  fi
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"

  case $case in
    *.sed) sed -f "$case" "$changed" > "$folder/vxu.def" ;;
    *.awk) awk -f "$case" "$changed" > "$folder/vxu.def" ;;
  esac
  if cmp -s "$changed" "$folder/vxu.def"; then
    echo "$name: left the DEF as it was"
    failed=1
    continue
  fi

  python3 "$flow/layer_diff.py" "$start" "$folder/vxu.def" --touched "$touched" --moved-bound "${case_bound:-$bound}" \
    --moved "$folder/moved.txt" $option > "$folder/layer_diff.log" 2>&1
  status=$?
  verdict=$(grep '^layer_diff: \(PASS\|FAIL\)' "$folder/layer_diff.log" | tail -1)
  if [ $status -eq 0 ]; then
    echo "$name: not refused: $verdict"
    failed=1
  elif ! echo "$verdict" | grep -q '^layer_diff: FAIL, ' || ! echo "$verdict" | grep -q -E -- "$expect"; then
    echo "$name: refused, but not for '$expect': ${verdict:-$(tail -1 "$folder/layer_diff.log")}"
    failed=1
  else
    echo "$name: refused: $(echo "$verdict" | cut -c1-160)"
    rm -f "$folder/vxu.def"
  fi
done

if [ $failed -ne 0 ]; then
  echo "layer_diff_selftest: FAIL"
  exit 1
fi
echo "layer_diff_selftest: PASS"
