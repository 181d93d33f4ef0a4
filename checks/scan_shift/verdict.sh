#!/bin/bash
# Result line of the scan shift run from its input step and the simulator's log and exit status
set -u
dir=${1:-}
limit=0

fail() {
  echo "error: $1"
  echo "CHECK scan_shift FAIL - $limit"
  exit 1
}

[ -n "$dir" ] || fail "no run folder"
[ -s "$dir/prepare.log" ] && [ -s "$dir/prepare.status" ] || fail "the input step did not run"
cat "$dir/prepare.log"
[ "$(cat "$dir/prepare.status")" = 0 ] || fail "the chain list, the netlist or the memory views were refused"
pins=$(sed -n 's/^\([0-9]*\) memory clock pins on [0-9]* macros.*/\1/p' "$dir/prepare.log")
[ -n "$pins" ] && [ "$pins" -gt 0 ] || fail "no memory clock pin was found"
[ -s "$dir/sim.log" ] && [ -s "$dir/sim.status" ] || fail "no simulator log or exit status"

status=$(cat "$dir/sim.status")
log=$dir/sim.log
grep '^SCAN ' "$log"
if [ "$status" = 0 ] && grep -q '^SCAN SHIFT PASS: ' "$log" \
   && grep -q '^SCAN u_pll/enable sampled on [1-9][0-9]* test_clk edges during the shift, 0 times not low$' "$log" \
   && grep -q "^SCAN $pins memory clock pins watched on [1-9][0-9]* test_clk edges: 0 edges, 0 samples not low\$" "$log" \
   && ! grep -q -e '^SCAN ERROR' -e 'SCAN SHIFT FAIL' -i -e 'assertion failed' -e '^error' "$log"; then
  echo "CHECK scan_shift PASS 0 $limit"
  exit 0
fi
watched=$(sed -n 's/^SCAN \([0-9]*\) memory clock pins watched on .*/\1/p' "$log" | tail -n 1)
if [ -z "$watched" ]; then
  echo "error: the memory clock watch did not report"
elif [ "$watched" != "$pins" ]; then
  echo "error: $watched memory clock pins watched, $pins in the netlist"
fi
errors=$(sed -n 's/.*SCAN SHIFT FAIL: \([0-9]*\) errors.*/\1/p' "$log" | tail -n 1)
if [ -z "$errors" ]; then
  if [ "$status" != 0 ] || ! grep -q '^SCAN SHIFT PASS: ' "$log"; then
    echo "error: the simulation ended with status $status before its verdict"
    tail -n 5 "$log"
  fi
  errors=-
fi
echo "CHECK scan_shift FAIL $errors $limit"
exit 1
