#!/bin/bash
# ===========================================================================
# scan_sim.sh : scan shift simulation of a netlist with poppy
# ===========================================================================

set -euo pipefail

usage="usage: $0 NETLIST CHAIN_REPORT WORK_DIR [--sdf FILE --delays max|min]"
if [ $# -lt 3 ]; then
  echo "$usage" >&2
  exit 2
fi

netlist=$1
report=$2
work=$3
shift 3
repo=$(cd "$(dirname "$0")/.." && pwd)
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seed=${SCAN_SEED:-1}
sdf=""
delays=""

while [ $# -gt 0 ]; do
  case "$1" in
    --sdf)    sdf=${2:-}; shift ;;
    --delays) delays=${2:-}; shift ;;
    *)        echo "$usage" >&2; exit 2 ;;
  esac
  shift
done

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

if [ -n "$sdf" ]; then
  case "$delays" in max|min) ;; *) fail "--sdf needs --delays max or min" ;; esac
  [ -s "$sdf" ] || fail "missing or empty input $sdf"
elif [ -n "$delays" ]; then
  fail "--delays needs --sdf"
fi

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
rm -rf "$work/cells" "$work/pwe_scan_chains.svh" "$work/files.f" "$work/scan_sim.log" "$work/timing_checks.txt" \
       "$work/annotation.txt"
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
# instance of it. Without delays, flop and latch outputs get 50 ps, because the clock tree is then simulated
# without delay: a flop a few gates deeper in the tree must not see its neighbour's new value, whatever order
# the simulator takes. With delays the layout's own clock-to-output stands.
output_delay=$([ -n "$sdf" ] && echo "" || echo "#0.05 ")
for file in $cell_files; do
  sed -n '/^primitive/,/^endprimitive/p' "$file"
done > "$work/cells/0_primitives.v"
for flavor in R L SL; do
  for file in $cell_files; do
    sed -E -e '/^primitive/,/^endprimitive/d' \
           -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" \
           -e "s/^(\s*)buf \((QN?),/\1buf ${output_delay}(\2,/" "$file" > "$work/cells/${flavor}_$(basename "$file")"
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

# With delays, the SDF of one corner is annotated below the testbench, the memories are timed at their pins,
# and the cells keep the picosecond resolution of the SDF. The wires to the output ports are annotated on the
# ports. Negative setup and hold limits act as the models intend, and a flop that misses a check goes
# unknown, so the chain check sees it too.
if [ -n "$sdf" ]; then
  timing=(--timescale-override 1ns/1ps -sdf "$delays:pwe_scan_tb.dut=$sdf" -sdf_macro "${macros// /,}" -sdf_port_wires +neg_tchk
          -tchk_xgen -tchk_report "$work/timing_checks.txt" --threads "${SCAN_THREADS:-2}")
else
  timing=(-nospecify)
fi

start=$SECONDS
set +e
poppy sim -f "$work/files.f" --top pwe_scan_tb "${timing[@]}" --seed "$seed" > "$work/scan_sim.log" 2>&1
status=$?
set -e

grep -E "chain +[0-9]+ +length|SCAN (PASS|FAIL)" "$work/scan_sim.log" || tail -20 "$work/scan_sim.log"
echo "run time $((SECONDS - start)) s"
misses=()
[ $status -eq 0 ] || misses+=("poppy exited with $status")
grep -q "^SCAN PASS" "$work/scan_sim.log" || misses+=("no SCAN PASS")
! grep -q "SCAN FAIL" "$work/scan_sim.log" || misses+=("chain mismatches")
if [ -z "$sdf" ]; then
  [ ${#misses[@]} -eq 0 ] || fail "${misses[*]}, log $work/scan_sim.log"
  exit 0
fi

# ---------------------------------------------------------------------------
# Annotation and timing checks
# ---------------------------------------------------------------------------

# Every entry of the SDF must land on an instance, and every instance of the netlist must have an entry,
# except tie cells, which have no timing arcs.
summary=$(grep -m1 "^\[sdf\] " "$work/scan_sim.log") || fail "${misses[*]}, no annotation summary in $work/scan_sim.log"
echo "$summary"
python3 - "$netlist" "$sdf" "$summary" > "$work/annotation.txt" <<'CHECK' || misses+=("annotation incomplete")
import collections, re, sys

netlist, sdf, summary = sys.argv[1:]
cells_part, _, macro_part = summary.partition("macro shells:")
counts = {key: [int(value) for value in re.findall(r"\d+", text)]
          for key, text in re.findall(r"(cells|IOPATH|INTERCONNECT/PORT|TIMINGCHECK) ([^;]*)", cells_part)}
macros = [int(value) for value in re.findall(r"^\s*(\d+)/(\d+) matched", macro_part)[0]] if macro_part else [0, 0]
errors = [key for key in ("parse errors", "skipped constructs")
          if not re.search(key + r" 0\b", summary)]

instances = {}
declaration = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
for line in open(netlist):
    match = declaration.match(line)
    if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
        instances[match.group(2).lstrip("\\")] = match.group(1)
entries = set()
for line in open(sdf):
    line = line.strip()
    if line.startswith("(INSTANCE") and line != "(INSTANCE)":
        entries.add(line[len("(INSTANCE"):-1].strip().replace("\\", ""))

annotated = sum(1 for name in instances if name in entries)
missing = collections.Counter(cell for name, cell in instances.items() if name not in entries)
untimed = {cell: count for cell, count in missing.items() if re.match(r"TIE(HI|LO)", cell)}
unannotated = {cell: count for cell, count in missing.items() if cell not in untimed}

matched, total, not_found, mismatched = counts["cells"][:4]
print(f"netlist instances {len(instances)}, annotated {annotated}, unannotated {sum(unannotated.values())}, "
      f"tie cells without arcs {sum(untimed.values())}")
print(f"SDF cells {total}, matched {matched}, not found {not_found}, cell type mismatch {mismatched}")
for key in ("IOPATH", "INTERCONNECT/PORT", "TIMINGCHECK"):
    print(f"{key} {counts[key][0]}, applied {counts[key][1]}")
print(f"memories timed at their pins {macros[0]} of {macros[1]}")
for cell, count in sorted(unannotated.items()):
    print(f"unannotated {cell} {count}")
good = (matched == total and not_found == 0 and mismatched == 0 and not unannotated and not errors
        and macros[0] == macros[1] > 0
        and all(counts[key][0] == counts[key][1] for key in ("IOPATH", "INTERCONNECT/PORT", "TIMINGCHECK")))
sys.exit(0 if good and annotated > 0 else 1)
CHECK
cat "$work/annotation.txt"

# Any setup, hold, recovery or width miss fails the run.
grep -m1 "^\[tchk\] " "$work/scan_sim.log" || misses+=("no timing check summary")
if [ -f "$work/timing_checks.txt" ]; then
  violations=$(awk 'NR > 1' "$work/timing_checks.txt" | wc -l)
  head -11 "$work/timing_checks.txt" | awk -v count="$violations" 'count > 0'
  [ "$violations" -eq 0 ] || misses+=("$violations timing check violations")
else
  misses+=("no timing check report")
fi

[ ${#misses[@]} -eq 0 ] || fail "$(IFS=,; echo "${misses[*]}" | sed 's/,/, /g'), see $work"
echo "SCAN TIMED PASS: $delays delays of $(basename "$sdf"), no timing check violation"
