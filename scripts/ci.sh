#!/usr/bin/env bash
# ===========================================================================
# ci.sh : continuous integration steps and their summary
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# Free disk: the steps below write about 6 GB into build/. A full disk stops a step part way with a write
# error, so the run refuses to start without room for them and says why.
min_free_gb=${CI_MIN_FREE_GB:-12}
free_kb=$(df -Pk build/ci | awk 'NR == 2 { print $4 }')
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
  echo "FAIL disk: no free space figure for build/ci from df"
  exit 1
fi
free_gb=$((free_kb / 1048576))
echo "=== disk: $free_gb GB free for build/, at least $min_free_gb GB needed"
if [ "$free_gb" -lt "$min_free_gb" ]; then
  echo "FAIL disk: $free_gb GB free, the steps need about 6 GB and the run asks for $min_free_gb"
  exit 1
fi

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
    tail -30 "build/ci/$name.log"
  fi
}

# function: model, unit testbenches, lock, design, bench and mutants
step model make model-tests
step unit make unit-tests
step reset_skew make reset-skew
step function signoff run signoff/pwe.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step xcheck make xcheck

# layout at full size through detailed routing
step flow make ci-flow
step scan make scan-sim-place
step equivalence make equivalence

echo "disk: $(du -sh build/ 2>/dev/null | cut -f1) written to build/"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
