#!/bin/bash
# Equivalence of a gate netlist of matapedia_frc against the RTL, with eqcheck

set -euo pipefail

: "${EQUIV_WORK:?}" "${EQUIV_LIBS:?}" "${ORFS_RESULTS:?}"
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
LAYPNR=${LAYPNR:-laypnr}
DESIGN_NAME=${DESIGN_NAME:-matapedia_frc}
EQUIV_NETLIST=${EQUIV_NETLIST:-}
EQUIV_HINTS=${EQUIV_HINTS:-}
EQUIV_THREADS=${EQUIV_THREADS:-4}
EQUIV_WALL=${EQUIV_WALL:-600}
EQUIV_RESET_CYCLES=${EQUIV_RESET_CYCLES:-16}

fail() {
  echo "equivalence: $*" >&2
  exit 1
}

[ $# -gt 0 ] || fail "no RTL files"
for tool in "$GATESYN" "$EQCHECK"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# eqcheck refuses paths through symbolic links, so every path is resolved
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rtl=()
for file in "$@"; do
  [ -f "$file" ] || fail "no RTL file $file"
  rtl+=("$(realpath "$file")")
done
libs=()
for lib in $EQUIV_LIBS; do
  [ -f "$lib" ] || fail "no library $lib"
  libs+=("$(realpath "$lib")")
done

if [ -n "$EQUIV_NETLIST" ]; then
  [ -s "$EQUIV_NETLIST" ] || fail "no netlist $EQUIV_NETLIST"
  EQUIV_NETLIST=$(realpath "$EQUIV_NETLIST")
fi
[ -z "$EQUIV_HINTS" ] || EQUIV_HINTS=$(realpath -q "$EQUIV_HINTS" || true)
ORFS_RESULTS=$(realpath -m "$ORFS_RESULTS")

# Fresh inputs one folder below the working folder
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cd "$work"

# Netlist under test
# Without a given netlist, the newest stage result of the layout is written out as Verilog.
# Newest rather than furthest, so that a stale later stage does not hide a fresh placement.
if [ -z "$EQUIV_NETLIST" ]; then
  stage_odb=$(ls -t "$ORFS_RESULTS"/{1_synth,2_floorplan,3_place,4_cts,5_route,6_final}.odb 2> /dev/null \
    | head -1 || true)
  [ -n "$stage_odb" ] || fail "no layout database in $ORFS_RESULTS; run make place, or give EQUIV_NETLIST"
  command -v "$LAYPNR" > /dev/null || fail "$LAYPNR is not installed"
  EQUIV_NETLIST=$work/${DESIGN_NAME}_$(basename "$stage_odb" .odb).v
  printf 'read_db %s\nwrite_verilog %s\n' "$stage_odb" "$EQUIV_NETLIST" > write_netlist.tcl
  "$LAYPNR" -exit write_netlist.tcl > write_netlist.log 2>&1 \
    || { tail -5 write_netlist.log; fail "writing the netlist of $stage_odb failed"; }
fi
[ -s "$EQUIV_NETLIST" ] || fail "no netlist $EQUIV_NETLIST"
echo "equivalence: $EQUIV_NETLIST against the RTL"

# Reference
# The PLL and the memories come from their Liberty views, so they stay boxes.
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
"$GATESYN" ref --top "$DESIGN_NAME" "${lib_args[@]}" --remove-port test_so \
  --findings in/reference.findings -o in/reference_full.v "${rtl[@]}" > reference.log 2>&1 \
  || { tail -5 reference.log; fail "the reference was not written"; }
if grep -q '^stop ' in/reference.findings; then
  grep '^stop ' in/reference.findings
  fail "the reference was refused"
fi

# Port changes on both sides
# eqcheck takes only top inputs for clocks, so the PLL box is cut out: its outputs become
# inputs (clk_out is the core clock root) and its inputs become outputs compared at its pins.
# The scan outputs leave the netlist, and instances without pins (taps) are dropped.
prepare() {
  perl -e '
    my $top = $ARGV[0];
    my @inputs = ("ref_clk", "enable", "mult");
    my @outputs = ("clk_out", "lock");
    my %width = (mult => 6);
    my ($header, $pll, $state) = ("", "", "before");
    my ($pll_count, $scan_ports, $scan_wire) = (0, 0, 0);
    my @lines;

    # Read line by line: stage files hold lines of several hundred kilobytes.
    while (my $line = <STDIN>) {
      if ($state eq "before" && $line =~ /^\s*module\s+\Q$top\E\b/) {
        $state = "header";
      }
      if ($state eq "header") {
        $header .= $line;
        next unless $header =~ /\)\s*;/;
        push @lines, \"header";
        $state = "body";
        next;
      }
      if ($state eq "pll") {
        $pll .= $line;
        next unless $line =~ /\)\s*;\s*$/;
        push @lines, \"pll";
        $state = "body";
        next;
      }
      if ($state eq "body" && $line =~ /^\s*frc_pll\s/) {
        $pll_count++;
        $pll = $line;
        if ($line =~ /\)\s*;\s*$/) {
          push @lines, \"pll";
        } else {
          $state = "pll";
        }
        next;
      }

      # Pinless instances
      next if $line =~ /^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*$/;

      # Scan outputs
      if ($line =~ /^(\s*)output(\s+\[7:0\]\s+test_so\s*;\s*)$/) {
        $line = "$1wire$2";
        $scan_ports++;
      }
      if ($line =~ /^\s*wire\s+\[7:0\]\s+test_so\s*;\s*$/) {
        next if $scan_wire++;
      }
      push @lines, $line;
    }
    die "no module $top\n" if $state eq "before" || $state eq "header";
    die "expected one frc_pll instance, found $pll_count\n" unless $pll_count == 1;

    # PLL pins
    my %net;
    while ($pll =~ /\.(\w+)\s*\(\s*([^()]*?)\s*\)/g) {
      $net{$1} = $2;
    }
    my $cut = "";
    for my $pin (@inputs) {
      die "PLL pin $pin is not connected\n" unless length($net{$pin} // "");
      $cut .= "  assign pll_box_$pin = $net{$pin} ;\n";
    }
    for my $pin (@outputs) {
      $cut .= "  assign $net{$pin} = pll_box_$pin;\n" if length($net{$pin} // "");
    }

    # Ports
    $header =~ s/\s*,\s*test_so(?=\s*(?:,|\)))// or $header =~ s/\btest_so\s*,\s*// if $scan_ports;
    $header =~ s/\)(\s*;)/", " . join(", ", map { "pll_box_$_" } @outputs, @inputs) . ")$1"/e;
    for my $pin (@outputs, @inputs) {
      my $direction = (grep { $_ eq $pin } @inputs) ? "output" : "input";
      my $range = $width{$pin} ? "[" . ($width{$pin} - 1) . ":0] " : "";
      $header .= "  $direction ${range}pll_box_$pin;\n";
    }

    for my $line (@lines) {
      print ref($line) ? (${$line} eq "header" ? $header : $cut) : $line;
    }
  ' "$DESIGN_NAME" < "$1"
}
prepare in/reference_full.v > in/reference.v || fail "the reference could not be prepared"
prepare "$EQUIV_NETLIST" > in/netlist.v || fail "the netlist could not be prepared"
grep -q '^ *input pll_box_clk_out;' in/netlist.v || fail "the netlist could not be prepared"
mv in/reference_full.v.boxes in/reference.v.boxes
rm in/reference_full.v

# Synthesis stages guide the search
# They go through the same port changes, since a stage with other ports is left out.
hints=
if [ -n "$EQUIV_HINTS" ] && [ -d "$EQUIV_HINTS" ]; then
  cp -r "$EQUIV_HINTS" in/stages
  for stage in in/stages/*.v; do
    [ -f "$stage" ] || continue
    prepare "$stage" > "$stage.new" || fail "the stage $stage could not be prepared"
    mv "$stage.new" "$stage"
  done
  for stage in in/stages/*.v.gz; do
    [ -f "$stage" ] || continue
    prepare <(gzip -dc "$stage") | gzip > "$stage.new" || fail "the stage $stage could not be prepared"
    mv "$stage.new" "$stage"
  done
  hints="hints: ['in/stages']"
else
  echo "equivalence: no synthesis stages in '$EQUIV_HINTS'; the search runs without hints"
fi

# Job
# test_se and test_mode are held low: the scan muxes pass D, and every clock root takes its
# functional source rather than test_clk. The reset is held past the longest reset
# synchronizer (10 stages).
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml << EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${lib_list%, }]
coarse_cells: true
golden_x: free
mode: reset
reset: {core_rst_n: 0, fab_rst_n: 0, ring_rst_n: 0}
reset_cycles: $EQUIV_RESET_CYCLES
clock: ['fab_clk', 'ring_clk', 'test_clk', 'ref_clk', 'pll_box_clk_out']
control_rule: off
constants: {test_se: 0, test_mode: 0}
$hints
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
EOF

# Check
# The outer time-out only catches a hung run; the wall budget ends a normal one.
start=$(date +%s)
status=0
timeout $((EQUIV_WALL + 300)) "$EQCHECK" --config job.yaml > out/console.log 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

# Excerpt
# Logs stay in the working folder; the console gets the verdict and the first diagnosis lines.
grep -h -E 'Verdict|diagnosis' out/console.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' \
  | head -12 > summary.txt || true
cat summary.txt
echo "equivalence: exit $status after ${elapsed} s; logs in $work"
[ "$status" -eq 0 ] || fail "not proved equivalent (eqcheck exit $status)"
