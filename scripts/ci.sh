#!/usr/bin/env bash
# ===========================================================================
# ci.sh : continuous integration steps and their summary
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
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
step function signoff run signoff/pwe.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step xcheck make xcheck

# layout at full size through detailed routing
step flow make ci-flow
step scan make scan-sim-place
step equivalence make equivalence

# release 1.1: the patched sources, and the clock ECO on the 1.0 layout through detailed routing
step eco_unit make eco-unit-tests
step eco_function make eco-function
step eco_flow make eco-route-checks
step eco_equivalence make eco-equivalence

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
