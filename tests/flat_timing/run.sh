#!/usr/bin/env bash
# The endpoint check on a few cells. The held case keeps scan_en at 1 as the shift SDC does, and its
# worst slack is positive, so a check of slack alone would pass it.
cd "$(dirname "$0")"
failed=0
for expected in "held FAIL" "shift pass" "stray FAIL"; do
  set -- $expected
  output=$(CASE=$1 sta -no_init -no_splash -exit -threads 2 case.tcl 2>&1)
  echo "$output"
  if [ "$(tail -n 1 <<< "$output" | cut -d' ' -f1)" != "$2" ]; then
    echo "FAIL flat_timing test: case $1 should end with $2"
    failed=1
  fi
done
[ "$failed" = 0 ] && echo "pass flat_timing tests"
