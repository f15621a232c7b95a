#!/usr/bin/env bash
# ===========================================================================
# unit_sim.sh : unit testbenches of tests/unit in poppy
# ===========================================================================

set -u

design=design.json
out=build/pwe/unit
seed=1
benches=()

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift ;;
    --out)    out=$2; shift ;;
    --seed)   seed=$2; shift ;;
    -*)       echo "usage: tools/unit_sim.sh [--design FILE] [--out DIR] [--seed N] BENCH.sv ..."
              echo "UNIT SIM FAIL"; exit 2 ;;
    *)        benches+=("$1") ;;
  esac
  shift
done

fail() {
  echo "unit_sim: $*"
  echo "UNIT SIM FAIL"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
[ ${#benches[@]} -gt 0 ] || fail "no testbench named"
[ -f "$design" ] || fail "missing $design"
mkdir -p "$out" || fail "cannot make $out"

# RTL and memory models
rtl=$out/rtl.f
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$rtl" \
  || fail "cannot read the file list of $design"
ls sim/*.sv >> "$rtl" || fail "no models in sim/"
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$rtl"

# Vectors of a bench, from its generator
vectors() {
  local name=$1 dir=$2
  case "$name" in
    pwe_fft_tb)       python3 tests/unit/fft_vectors.py --out "$dir" ;;
    pwe_estimator_tb) python3 tests/unit/pwe_estimator_vectors.py --out "$dir" ;;
    pwe_lane_tb)      python3 tests/unit/pwe_lane_vectors.py --out "$dir" ;;
    pwe_rotator_tb)   python3 tests/unit/pwe_rotator_vectors.py --out "$dir" ;;
    pwe_sequencer_tb) python3 tests/unit/pwe_sequencer_gold.py --out "$dir" ;;
    pwe_solver_tb)    python3 tests/unit/pwe_solver_vectors.py --out "$dir" ;;
    *)                return 0 ;;
  esac
}

passed=0
failed=0
for bench in "${benches[@]}"; do
  name=$(basename "$bench" .sv)
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  start=$(date +%s)
  verdict=FAIL
  reason=""
  if [ ! -f "$bench" ]; then
    reason="missing $bench"
  elif ! vectors "$name" "$dir/vectors" > "$dir/vectors.log" 2>&1; then
    reason="vector generator failed, see $dir/vectors.log"
  else
    { cat "$rtl"; echo "$bench"; } > "$dir/files.f"
    timeout 1200 poppy sim -f "$dir/files.f" --top "$name" --timescale 1ns/1ps --seed "$seed" \
      "+vectors=$dir/vectors" "+seed=$seed" > "$dir/sim.log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      reason="time-out after 1200 s"
    elif [ $status -ne 0 ]; then
      reason="simulator exit $status"
    elif grep -q 'UNIT FAIL' "$dir/sim.log"; then
      reason="$(grep -m1 'UNIT FAIL' "$dir/sim.log")"
    elif ! grep -q 'UNIT PASS' "$dir/sim.log"; then
      reason="no verdict in the log"
    else
      verdict=PASS
    fi
  fi
  seconds=$(( $(date +%s) - start ))
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %5d s  %s\n' "$name" "$seconds" "$reason"
    [ -f "$dir/sim.log" ] && tail -5 "$dir/sim.log"
  fi
done

echo "unit testbenches: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "UNIT SIM FAIL"; exit 1; }
echo "UNIT SIM PASS"
