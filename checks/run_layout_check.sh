#!/bin/bash
# One layout check in a fresh OpenROAD session: its log, its own lines, and its result line
# Usage: run_layout_check.sh KEY, with CHECK_DEF, CHECK_SPEF, CHECK_DIR, FLOW_HOME, OPENROAD
# and CHECK_TIMEOUT in the environment
set -u
key=$1
dir=${CHECK_DIR:-build/checks}
log=$dir/$key.log
mkdir -p "$dir"

timeout "${CHECK_TIMEOUT:-1800}" "${OPENROAD:-openroad}" -no_init -exit "checks/$key.tcl" > "$log" 2>&1
status=$?

grep -v -E '^\[(INFO|WARNING) |^OpenROAD |^Features included|^This program is licensed|^Components of this program|^CHECK ' "$log"
line=$(grep "^CHECK $key " "$log" | tail -n 1)
if [ -z "$line" ]; then
  echo "error: the session ended with status $status and no result"
  line="CHECK $key FAIL - -"
fi
echo "$line"
case "$line" in
  "CHECK $key PASS "*) [ "$status" = 0 ] ;;
  *) exit 1 ;;
esac
