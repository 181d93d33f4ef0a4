#!/bin/bash
# Result line of the handoff count: the longest handoff over the bench runs, against 12 cycles
# Usage: verdict.sh FOLDER RUN..., with a log and an exit status per run in FOLDER/logs
set -u
dir=${1:-}
shift
limit=12
worst=-1
total=0
broken=0

if [ -z "$dir" ] || [ $# = 0 ]; then
  echo "error: no run folder or no runs"
  echo "CHECK handoff_cycles FAIL - $limit"
  exit 1
fi

for run in "$@"; do
  name=$(echo "$run" | tr ':' ',')
  label=${name#test=}
  log=$dir/logs/$name.log
  status=$(cat "$dir/logs/$name.status" 2> /dev/null)
  line=$(grep '^HANDOFF .*: [0-9]* handoffs, longest -\?[0-9]* cycles, ' "$log" 2> /dev/null | tail -n 1)
  if [ -z "$line" ]; then
    echo "$label: no handoff count (exit status ${status:-none})"
    grep -m 3 -i -e '^error' -e 'assertion failed' -e '%Error' "$log" 2> /dev/null
    broken=1
    continue
  fi
  read -r handoffs longest dropped waiting unmatched < <(echo "${line#*: }" | tr -c '0-9\n-' ' ')
  echo "$label: $handoffs handoffs, longest $longest cycles, $dropped dropped by reset, $waiting waiting at the end, $unmatched without a sample"
  total=$((total + handoffs))
  [ "$longest" -gt "$worst" ] && worst=$longest
  # The count is taken only from a run that passed, and every handoff must have finished.
  if [ "$status" != 0 ] || ! grep -q '^BENCH PASS$' "$log" \
     || grep -q -i -e 'BENCH FAIL' -e 'assertion failed' -e '^error' -e '%Error' "$log"; then
    echo "$label: the bench run failed (exit status ${status:-none})"
    grep -m 3 -i -e 'BENCH FAIL' -e 'BENCH ERROR' -e 'assertion' -e '^error' "$log"
    broken=1
  fi
  if [ "$waiting" != 0 ] || [ "$unmatched" != 0 ]; then
    broken=1
  fi
done

if [ "$total" = 0 ]; then
  echo "error: no handoff was measured"
  echo "CHECK handoff_cycles FAIL - $limit"
  exit 1
fi
if [ "$broken" = 0 ] && [ "$worst" -le "$limit" ]; then
  echo "CHECK handoff_cycles PASS $worst $limit"
  exit 0
fi
echo "CHECK handoff_cycles FAIL $worst $limit"
exit 1
