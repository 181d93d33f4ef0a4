#!/bin/bash
# Result line of the four-state reset run from the simulator's log and exit status
set -u
log=${1:-}
status=${2:-}
limit=0

if [ -z "$log" ] || [ ! -s "$log" ] || [ -z "$status" ]; then
  echo "error: no simulator log or exit status"
  echo "CHECK reset_four_state FAIL - $limit"
  exit 1
fi

grep '^RESET ' "$log"
unknown=$(grep -c '^RESET .* unknown on ' "$log")
running=$(grep -c -e '^RESET func: core running at ' -e '^RESET func again: core running at ' "$log")
bypass=$(grep -c '^RESET bypass: core out of reset at ' "$log")

# A pass needs the bench's own verdict, the core running before and after bypass, the core out
# of reset in bypass, a clean exit and no failed assertion.
if [ "$status" = 0 ] && grep -q '^RESET CHECK PASS$' "$log" && [ "$running" = 2 ] && [ "$bypass" = 1 ] \
   && [ "$unknown" = 0 ] && ! grep -q -i -e 'RESET CHECK FAIL' -e 'assertion failed' -e '^error' "$log"; then
  echo "CHECK reset_four_state PASS $unknown $limit"
  exit 0
fi
if [ "$status" != 0 ] && ! grep -q 'RESET CHECK \(PASS\|FAIL\)' "$log"; then
  echo "error: the simulation ended with status $status before its verdict"
  tail -n 5 "$log"
  echo "CHECK reset_four_state FAIL - $limit"
  exit 1
fi
echo "CHECK reset_four_state FAIL $unknown $limit"
exit 1
