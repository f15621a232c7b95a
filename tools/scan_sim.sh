#!/bin/bash
# ===========================================================================
# scan_sim.sh : scan shift simulation of a netlist with poppy
# ===========================================================================

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAIN_REPORT WORK_DIR" >&2
  exit 2
fi

netlist=$1
report=$2
work=$3
repo=$(cd "$(dirname "$0")/.." && pwd)
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seed=${SCAN_SEED:-1}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

macros="fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64"
for file in "$netlist" "$report" "$repo/tb/pwe_scan_tb.sv" $(for name in $macros; do echo "$repo/sim/$name.sv"; done); do
  [ -s "$file" ] || fail "missing or empty input $file"
done
cell_files=$(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v 2>/dev/null || true)
[ "$(echo "$cell_files" | wc -w)" -eq 6 ] || fail "cell models not found in $cell_dir"
command -v poppy > /dev/null || fail "poppy not found"

mkdir -p "$work"
rm -rf "$work/cells" "$work/pwe_scan_chains.svh" "$work/files.f" "$work/scan_sim.log"
mkdir "$work/cells"

# ---------------------------------------------------------------------------
# Chain table from the stitch report
# ---------------------------------------------------------------------------

awk '
  $1 ~ /^[0-9]+$/ && NF >= 7 && ($5 == "yes" || $5 == "no") {
    length_of[$1] = $2; inverted[$1] = ($5 == "yes"); count++
  }
  /^ERROR/ { errors++ }
  END {
    if (count != 12 || errors) exit 1
    lengths = ""; inversions = ""
    for (chain = 0; chain < 12; chain++) {
      if (!(chain in length_of) || length_of[chain] < 1) exit 1
      lengths    = lengths    (chain ? ", " : "") length_of[chain]
      inversions = inversions (chain ? ", " : "") inverted[chain]
    }
    print "localparam int CHAIN_COUNT = 12;"
    print "localparam int CHAIN_LENGTH [CHAIN_COUNT] = (quote) {" lengths "};"
    print "localparam bit CHAIN_INVERTED [CHAIN_COUNT] = (quote) {" inversions "};"
  }' "$report" | sed "s/(quote) /'/" > "$work/pwe_scan_chains.svh" \
  || fail "chain report $report does not hold twelve good chains"

# ---------------------------------------------------------------------------
# Cell models for every flavour
# ---------------------------------------------------------------------------

# The kit ships RVT models only; the L and SL copies differ in their names alone. The shared primitives go
# into a file of their own, read first, because the simulator wants a primitive declared before an unnamed
# instance of it. Flop and latch outputs get 50 ps, because the clock tree is simulated without delay: a flop
# a few gates deeper in the tree must not see its neighbour's new value, whatever order the simulator takes.
for file in $cell_files; do
  sed -n '/^primitive/,/^endprimitive/p' "$file"
done > "$work/cells/0_primitives.v"
for flavor in R L SL; do
  for file in $cell_files; do
    sed -E -e '/^primitive/,/^endprimitive/d' \
           -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" \
           -e 's/^(\s*)buf \((QN?),/\1buf #0.05 (\2,/' "$file" > "$work/cells/${flavor}_$(basename "$file")"
  done
done

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

{
  echo "+incdir+$work"
  ls "$work"/cells/*.v
  for name in $macros; do echo "$repo/sim/$name.sv"; done
  echo "$netlist"
  echo "$repo/tb/pwe_scan_tb.sv"
} > "$work/files.f"

set +e
poppy sim -f "$work/files.f" --top pwe_scan_tb -nospecify --seed "$seed" > "$work/scan_sim.log" 2>&1
status=$?
set -e

grep -E "chain +[0-9]+ +length|SCAN (PASS|FAIL)" "$work/scan_sim.log" || tail -20 "$work/scan_sim.log"
[ $status -eq 0 ] || fail "poppy exited with $status, log $work/scan_sim.log"
grep -q "^SCAN PASS" "$work/scan_sim.log" || fail "no SCAN PASS in $work/scan_sim.log"
! grep -q "SCAN FAIL" "$work/scan_sim.log" || fail "log $work/scan_sim.log"
