#!/usr/bin/env bash
# ===========================================================================
# unit_sim.sh : unit testbenches of tests/unit in poppy
# ===========================================================================

set -u

design=design.json
out=build/pwe/unit
seed=1
threads=4
limit=${UNIT_SIM_TIMEOUT:-300}
benches=()

while [ $# -gt 0 ]; do
  case "$1" in
    --design)  design=$2; shift ;;
    --out)     out=$2; shift ;;
    --seed)    seed=$2; shift ;;
    --threads) threads=$2; shift ;;
    -*)        echo "usage: tools/unit_sim.sh [--design FILE] [--out DIR] [--seed N] [--threads N] BENCH.sv ..."
               echo "UNIT SIM FAIL"; exit 2 ;;
    *)         benches+=("$1") ;;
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

# ---------------------------------------------------------------------------
# RTL and memory models
# ---------------------------------------------------------------------------

rtl=$out/rtl.f
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$rtl" \
  || fail "cannot read the file list of $design"
ls sim/*.sv >> "$rtl" || fail "no models in sim/"
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$rtl"

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------

generate() {
  local name=$1 path=$2
  case "$name" in
    pwe_fft_tb)       python3 tests/unit/fft_vectors.py --out "$path" ;;
    pwe_estimator_tb) python3 tests/unit/pwe_estimator_vectors.py --out "$path" ;;
    pwe_lane_tb)      python3 tests/unit/pwe_lane_vectors.py --out "$path" ;;
    pwe_rotator_tb)   python3 tests/unit/pwe_rotator_vectors.py --out "$path" ;;
    pwe_sequencer_tb) python3 tests/unit/pwe_sequencer_gold.py --out "$path" ;;
    pwe_solver_tb)    python3 tests/unit/pwe_solver_vectors.py --out "$path" ;;
    *)                return 0 ;;
  esac
}

# The simulator only warns on a vector file that it cannot open, and the bench then runs on unknown
# values, so every file that a bench names must exist and hold data before it starts.
missing_vectors() {
  local bench=$1 path=$2 file
  grep -q 'plusargs("vectors=' "$bench" || return 1
  if [ -d "$path" ]; then
    for file in $(grep -o '{ *[A-Za-z_]*, *"/[^"]*" *}' "$bench" | sed 's/.*"\/\([^"]*\)".*/\1/'); do
      [ -s "$path/$file" ] || { echo "$path/$file"; return 0; }
    done
    return 1
  fi
  [ -s "$path" ] && return 1
  echo "$path"
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

passed=0
failed=0
for bench in "${benches[@]}"; do
  name=$(basename "$bench" .sv)
  dir=$out/$name
  vectors=$dir/vectors
  log=$dir/sim.log
  rm -rf "$dir"
  mkdir -p "$dir"
  start=$(date +%s%N)
  verdict=FAIL
  reason=""

  if [ ! -f "$bench" ]; then
    reason="missing $bench"
  elif ! generate "$name" "$vectors" > "$dir/vectors.log" 2>&1; then
    reason="vector generator failed, see $dir/vectors.log"
  elif absent=$(missing_vectors "$bench" "$vectors"); then
    reason="no vectors in $absent"
  else
    { cat "$rtl"; echo "$bench"; } > "$dir/files.f"
    timeout "$limit" poppy sim -f "$dir/files.f" --top "$name" --timescale 1ns/1ps \
      --seed "$seed" --threads "$threads" "+vectors=$vectors" "+seed=$seed" > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      reason="time-out after $limit s"
    elif [ $status -ne 0 ]; then
      reason="simulator exit $status"
    elif grep -q 'UNIT FAIL' "$log"; then
      reason=$(grep -m1 'UNIT FAIL' "$log")
    elif grep -q 'Unable to open' "$log"; then
      reason=$(grep -m1 'Unable to open' "$log")
    elif ! grep -q 'UNIT PASS' "$log"; then
      reason="no verdict in the log"
    else
      verdict=PASS
    fi
  fi

  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$((milliseconds / 1000)).$(( (milliseconds % 1000) / 100 ))
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %6s s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %6s s  %s\n' "$name" "$seconds" "$reason"
    [ -f "$log" ] && tail -5 "$log"
  fi
done

echo "unit testbenches: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "UNIT SIM FAIL"; exit 1; }
echo "UNIT SIM PASS"
