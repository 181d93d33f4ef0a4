#!/bin/bash
# The integrator's try on the block's hand-off views
# Usage: run_try.sh VIEWS_DIR OUT_DIR [PARASITICS_DIR]
# PARASITICS_DIR holds SS.spef, TT.spef and FF.spef for the flat timing, which otherwise reads
# the views' own SPEF.
set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 VIEWS_DIR OUT_DIR [PARASITICS_DIR]"
  exit 2
fi
views=$(realpath -m "$1")
out=$(realpath -m "$2")
parasitics=${3:+$(realpath -m "$3")}
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
start=$(date +%s)
mkdir -p "$out"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TRY_VIEWS=$views
export TRY_WORK=$out/views
export TRY_REPOSITORY=$repository
export TRY_TIMEOUT=${TRY_TIMEOUT:-1800}

# Top of the try, in um
export TRY_DIE="313.2 216.0"
export TRY_ORIGIN="21.6 17.28"
export TRY_NOTCH_FLOP="185.76 146.88"

lines=$out/try_lines.txt
: > "$lines"

show() {
  tee -a "$lines"
}

fail() {
  echo "TRY $1 FAIL $2" | show
}

finish() {
  local failed
  failed=$(grep -c "^TRY .* FAIL" "$lines")
  echo "TRY done: $failed failed steps, $(( ($(date +%s) - start + 59) / 60 )) minutes"
  [ "$failed" = 0 ]
  exit
}

# Tools
for tool in openroad sta python3; do
  if ! command -v "$tool" > /dev/null; then
    fail tools "$tool not found"
    finish
  fi
done
echo "tools: $(openroad -version 2>&1 | head -n 1) (openroad), $(sta -version 2>&1 | head -n 1) (sta)"

# Views as files
python3 "$here/views.py" "$views" "$TRY_WORK" ${parasitics:+"$parasitics"} > "$out/views.log" 2>&1
status=$?
show < "$out/views.log"
if [ $status != 0 ]; then
  fail views_check "exit $status"
  if grep -q "^TRY files FAIL" "$out/views.log"; then
    finish
  fi
fi

# Sessions, one thread each
# A session that fails, runs out of time or ends without its result line is a failed step.
session() {
  local name=$1
  shift
  timeout "$TRY_TIMEOUT" "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

report_session() {
  local name=$1
  local status
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  grep "^TRY " "$out/$name.log" | show
  if [ "$status" != 0 ]; then
    fail "$name" "exit $status, see $out/$name.log"
  elif ! grep -q "^TRY $name PASS" "$out/$name.log"; then
    fail "$name" "no result line in $out/$name.log"
  fi
}

# Tops, one session a corner, detailed routing at SS
for corner in SS TT FF; do
  TRY_CORNER=$corner TRY_DETAILED_ROUTE=$([ $corner = SS ] && echo 1 || echo 0) TRY_RESULT=$out/top_$corner.txt \
    session top_$corner openroad -no_splash -no_init -threads 1 -exit "$here/top.tcl" &
done
wait
for corner in SS TT FF; do
  report_session top_$corner
done

# Every budgeted port on each model, at the data edge that the top's flop gives at the pin
declare -A models=([SS]=slow [TT]=typical [FF]=fast)
for corner in SS TT FF; do
  edge=$(awk '$1 == "ideal" && $2 == "lsi_setup" { print $8 }' "$out/top_$corner.txt" 2>/dev/null)
  TRY_CORNER=$corner TRY_MODEL=$views/matapedia_frc_${models[$corner]}.lib TRY_DATA_EDGE=$edge \
    TRY_RESULT=$out/model_ports_$corner.txt \
    session model_ports_$corner sta -no_splash -threads 1 -exit "$here/model_ports.tcl" &
done
wait
for corner in SS TT FF; do
  report_session model_ports_$corner
done

# Flat timing of the block
for corner in SS TT FF; do
  spef=${parasitics:+$parasitics/$corner.spef}
  TRY_CORNER=$corner TRY_SPEF=${spef:-$views/matapedia_frc_${models[$corner]}.spef} TRY_RESULT=$out/flat_$corner.txt \
    session flat_$corner sta -no_splash -threads 1 -exit "$here/flat.tcl" &
done
wait
for corner in SS TT FF; do
  report_session flat_$corner
done

# Figures and the checks on them
python3 "$here/summary.py" "$out" "$views" > "$out/summary.txt" 2>&1
status=$?
show < "$out/summary.txt"
if [ $status != 0 ] && ! grep -q "^TRY .* FAIL" "$out/summary.txt"; then
  fail summary "exit $status"
fi
finish
