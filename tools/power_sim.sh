#!/usr/bin/env bash
# ===========================================================================
# power_sim.sh : capture and replay activity of the workload in poppy
# ===========================================================================

set -u

netlist=build/pwe/synth/pwe.v
design=design.json
out=build/pwe/power
plusargs="+test=workload +period_ns=0.70922"
kit_models=${KIT_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)  netlist=$2; shift ;;
    --design)   design=$2; shift ;;
    --out)      out=$2; shift ;;
    --plusargs) plusargs=$2; shift ;;
    *)          echo "usage: tools/power_sim.sh [--netlist FILE] [--design FILE] [--out DIR] [--plusargs TEXT]"
                echo "POWER SIM FAIL"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "power_sim: $*"
  echo "POWER SIM FAIL"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
[ -f "$design" ] || fail "missing $design"
[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$out" || fail "cannot make $out"

read_design() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' \
    "$design" "$1"
}
bench_top=$(read_design '[d["bench"]["top"]]') || fail "no bench top in $design"
read_design 'd["bench"]["files"]' > "$out/bench.f" || fail "no bench files in $design"

check_sources() {
  while read -r file; do
    [ -f "$file" ] || fail "missing source $file"
  done < "$1"
}

# ---------------------------------------------------------------------------
# Netlist sources
# ---------------------------------------------------------------------------

ls "$kit_models"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $kit_models"

# The kit models only the RVT cells, so renamed copies serve for the LVT and SLVT cells.
mkdir -p "$out/models"
for flavour in L SL; do
  for model in "$kit_models"/asap7sc7p5t_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/models/$(basename "$model" .v)_$flavour.v"
  done
done
{ ls "$kit_models"/asap7sc7p5t_*.v "$out"/models/*.v; ls sim/fake*.sv; echo "$netlist"; cat "$out/bench.f"; } \
  > "$out/netlist.f"
check_sources "$out/netlist.f"

# The cell models' 10 ps precision would round the bench's clock periods and make a tick 10 ps, so every
# module runs at 1 ps. Times given to the simulator are then in ps.
options=(--top "$bench_top" --timescale 1ns/1ps --timescale-override 1ns/1ps -nospecify --threads 1)

# ---------------------------------------------------------------------------
# Windows, from a whole workload run without activity
# ---------------------------------------------------------------------------

# The figures are printed once the first occasion has ended, after both windows, so this run gives them before
# the runs that stop at the end of each window.
poppy sim -f "$out/netlist.f" "${options[@]}" $plusargs > "$out/workload.log" 2>&1 \
  || fail "the workload failed on the netlist, see $out/workload.log"
# The simulator may print its own warnings after the bench's last line.
grep -qx "BENCH PASS" "$out/workload.log" && ! grep -q "BENCH FAIL" "$out/workload.log" \
  || fail "the workload did not pass on the netlist, see $out/workload.log"

figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3; exit }' "$out/workload.log")
  [[ "$value" =~ ^[0-9]+$ ]] || return 1
  echo "$value"
}
capture_from=$(figure capture_start_ns) || fail "no FIGURE capture_start_ns in $out/workload.log"
capture_to=$(figure idle_end_ns) || fail "no FIGURE idle_end_ns in $out/workload.log"
replay_from=$(figure replay_start_ns) || fail "no FIGURE replay_start_ns in $out/workload.log"
replay_to=$(figure replay_end_ns) || fail "no FIGURE replay_end_ns in $out/workload.log"
[ "$capture_from" -lt "$capture_to" ] && [ "$replay_from" -lt "$replay_to" ] \
  || fail "empty window: capture $capture_from to $capture_to ns, replay $replay_from to $replay_to ns"

# ---------------------------------------------------------------------------
# Netlist runs, one a window
# ---------------------------------------------------------------------------

# Each run writes the activity from the start of its window and is stopped at its end (times in ps).
run_window() {
  local name=$1 from=$2 to=$3
  rm -f "$out/$name.saif" "$out/$name.status"
  poppy sim -f "$out/netlist.f" "${options[@]}" $plusargs \
    --activity "$out/$name.saif" --activity-scope "$bench_top.dut" --activity-from "${from}000" \
    -timeout "${to}000" --status "$out/$name.status" --status-ended > "$out/$name.log" 2>&1
}

run_window capture "$capture_from" "$capture_to" &
capture_job=$!
run_window replay "$replay_from" "$replay_to" &
replay_job=$!
wait $capture_job
wait $replay_job

for name in capture replay; do
  grep -q "^timeout " "$out/$name.status" 2> /dev/null \
    || fail "the $name run did not reach the end of its window, see $out/$name.log"
  grep -q "FAIL\|Error\|error:" "$out/$name.log" && fail "the $name run reported a failure, see $out/$name.log"
  [ -s "$out/$name.saif" ] || fail "no activity from the $name run"
done

echo "capture window $capture_from to $capture_to ns: $out/capture.saif"
echo "replay window  $replay_from to $replay_to ns: $out/replay.saif"
echo "POWER SIM PASS"
