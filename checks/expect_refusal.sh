#!/bin/sh
# Runs a check on a damaged input: passes only if the check fails with a line that matches PATTERN
# usage: expect_refusal.sh CASE PATTERN LOG COMMAND...
case_name=$1
pattern=$2
log=$3
shift 3

if "$@" > "$log" 2>&1; then
  echo "$case_name: not refused"
  tail -5 "$log"
  exit 1
fi

line=$(grep -m1 -E "$pattern" "$log")
if [ -z "$line" ]; then
  echo "$case_name: refused, but not for '$pattern'"
  tail -5 "$log"
  exit 1
fi
echo "$case_name: refused: $line"
