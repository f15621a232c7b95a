#!/usr/bin/env bash
# ===========================================================================
# skew_sim.sh : reset_crossing bench run with the read pointer skew
# ===========================================================================

set -u

usage="usage: tools/skew_sim.sh --design FILE --bench-root DIR --out DIR [--expect pass|fail]"
design=""
bench_root=""
out=""
expect=pass
limit=${SKEW_SIM_TIMEOUT:-300}

while [ $# -gt 0 ]; do
  case "$1" in
    --design)     design=$2; shift ;;
    --bench-root) bench_root=$2; shift ;;
    --out)        out=$2; shift ;;
    --expect)     expect=$2; shift ;;
    *)            echo "$usage"; echo "SKEW SIM FAIL"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "skew_sim: $*"
  echo "SKEW SIM FAIL"
  exit 1
}

[ -n "$design" ] && [ -n "$bench_root" ] && [ -n "$out" ] || fail "$usage"
[ "$expect" = pass ] || [ "$expect" = fail ] || fail "--expect takes pass or fail"
command -v poppy > /dev/null || fail "poppy is not on PATH"
[ -f "$design" ] || fail "missing $design"
[ -f "$bench_root/tb/pwe_tb_skew.sv" ] || fail "missing $bench_root/tb/pwe_tb_skew.sv"
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The RTL comes from the design file, named from its own folder, and the bench from the bench root, so that
# the bench of one release can run against the RTL of another.
python3 - "$design" "$bench_root" > "$out/files.f" <<'EOF' || fail "cannot read $design"
import json
import os
import sys

design, bench_root = sys.argv[1:3]
bench_root = os.path.abspath(bench_root)
data = json.load(open(design))
root = os.path.dirname(os.path.abspath(design))
for name in data["files"]:
    print(os.path.join(root, name))
for name in data["bench"]["files"]:
    if name.startswith("tb/"):
        print(os.path.join(bench_root, name))
    else:
        print(os.path.join(root, name))
print(os.path.join(bench_root, "tb/pwe_tb_skew.sv"))
EOF
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$out/files.f"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

log=$out/reset_crossing.log
(cd "$(dirname "$design")" && timeout "$limit" poppy sim -f "$out/files.f" --top pwe_tb \
   --top pwe_tb_skew --timescale 1ns/1ps --seed 1 +test=reset_crossing) > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after $limit s, $log"
grep -q 'read pointer held at' "$log" || fail "no skew was injected, $log"

# A fail is expected only from the link's check of a word outside a message.
if grep -q '^BENCH PASS' "$log" && [ $status -eq 0 ]; then
  verdict=pass
elif grep -q 'data word taken outside a message' "$log"; then
  verdict=fail
else
  fail "neither a pass nor the stray word, exit $status, $log"
fi
grep -E '^(NOTE|FAIL)' "$log" | head -5
echo "reset_crossing with skew: bench $verdict, expected $expect"
[ "$verdict" = "$expect" ] || { echo "SKEW SIM FAIL"; exit 1; }
echo "SKEW SIM PASS"
