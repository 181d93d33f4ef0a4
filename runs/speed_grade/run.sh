#!/bin/bash
# Speed grade measurement of a release build at a core period of 740.74 ps
#
# Usage: runs/speed_grade/run.sh RELEASE_BUILD [OUT]
# RELEASE_BUILD is the build folder of a release run. OUT (default build/speed_grade) gets the
# sign-off timing run, the timing sessions, one at a time, and the tables. The placements must
# be made first (record Speed grade at 1350 MHz, section Commands).
set -euo pipefail

release=$1
out=${2:-build/speed_grade}
export CORE_PERIOD=740.74
mkdir -p "$out"

# Sign-off's own timing check: it fails on slack, which is the measurement.
signoff run runs/speed_grade/measure_1350.toml -D release="$release" --only slack -j 1 \
  --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
grep -q "setup/func/SS" "$out/signoff.log" || { tail -20 "$out/signoff.log"; exit 1; }

session() {
  local name=$1
  shift
  env "$@" openroad -no_init -no_splash -threads 4 -exit runs/speed_grade/routed_timing.tcl \
    > "$out/$name.log" 2>&1 || { tail -20 "$out/$name.log"; exit 1; }
}

# Products of the twiddle multipliers and the normalizer, for the pipelining what-if
cut='u_transform.g_path*.u_path.g_twiddle*.u_twiddle.u_multiplier.product_*/D u_transform.u_spectrum_out.u_normalizer.u_lane*.cross_*_2*/D u_transform.u_spectrum_out.u_normalizer.u_lane*.magnitude*/D u_transform.u_spectrum_out.u_normalizer.u_lane*.out_p*/D'
run=SPEED_RUN=$out/signoff
session routed_SS $run SPEED_CORNER=SS SPEED_OUT=$out/routed_SS SPEED_SWAP=1
session routed_FF $run SPEED_CORNER=FF SPEED_OUT=$out/routed_FF
session routed_FF_swapped $run SPEED_CORNER=FF SPEED_OUT=$out/routed_FF_swapped SPEED_SWAP_FROM=$out/routed_SS/swap_cells.txt
session routed_SS_cut $run SPEED_CORNER=SS SPEED_OUT=$out/routed_SS_cut SPEED_SWAP=1 "SPEED_CUT=$cut"
session routed_FF_cut $run SPEED_CORNER=FF SPEED_OUT=$out/routed_FF_cut SPEED_SWAP_FROM=$out/routed_SS_cut/swap_cells.txt "SPEED_CUT=$cut"

# Placements at both periods, as make place leaves them in build/flow and build/flow_1188
placed() {
  PLACED_DEF=$2 SPEED_OUT=$out/$1 CORE_PERIOD=$3 openroad -no_init -no_splash -threads 4 -exit \
    runs/speed_grade/placed_timing.tcl > "$out/$1.log" 2>&1 || { tail -20 "$out/$1.log"; exit 1; }
}
placed placed_740 build/flow/matapedia_frc_placed.def 740.74
placed placed_841 build/flow_1188/matapedia_frc_placed.def 841.75

python3 runs/speed_grade/tables.py "$out" > "$out/tables.rst"
echo "tables in $out/tables.rst"
