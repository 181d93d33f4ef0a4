#!/bin/sh
# Run one bench, keep its log, and pass only on a final BENCH PASS line
log=$1
shift
status=0
timeout 900 "$@" > "$log" 2>&1 || status=$?
last=$(grep -v "^- " "$log" | tail -n 1)
summary=$(grep -v "^- " "$log" | tail -n 2 | head -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "FAIL $* ($log)"
  grep -m 5 -e ERROR -e Error "$log"
  exit 1
fi
echo "pass $log: $summary"
