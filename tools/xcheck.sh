#!/usr/bin/env bash
# ===========================================================================
# xcheck.sh : four-state reset check in poppy, RTL or netlist
# ===========================================================================

set -u

target=rtl
netlist=build/pwe/synth/pwe.v
design=design.json
out=""
kit_models=${KIT_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}

while [ $# -gt 0 ]; do
  case "$1" in
    rtl|netlist) target=$1 ;;
    --netlist)   netlist=$2; target=netlist; shift ;;
    --design)    design=$2; shift ;;
    --out)       out=$2; shift ;;
    *)           echo "usage: tools/xcheck.sh [rtl | netlist] [--netlist FILE] [--design FILE] [--out DIR]"
                 echo "XCHECK FAIL"; exit 2 ;;
  esac
  shift
done
out=${out:-build/pwe/xcheck/$target}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$out" || fail "cannot make $out"

# ---------------------------------------------------------------------------
# File list
# ---------------------------------------------------------------------------

files=$out/files.f
: > "$files"

if [ "$target" = rtl ]; then
  [ -f "$design" ] || fail "missing $design"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" >> "$files" \
    || fail "cannot read the file list of $design"
  ls sim/*.sv >> "$files" || fail "no models in sim/"
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  ls "$kit_models"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $kit_models"

  # The kit models only the RVT cells. The LVT and SLVT cells have the same functions, so renamed copies
  # serve for them.
  for flavour in L SL; do
    for model in "$kit_models"/asap7sc7p5t_*.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/$(basename "$model" .v)_$flavour.v"
    done
  done
  ls "$kit_models"/asap7sc7p5t_*.v >> "$files"
  ls "$out"/asap7sc7p5t_*_L.v "$out"/asap7sc7p5t_*_SL.v >> "$files"
  ls sim/fake*.sv >> "$files" || fail "no macro models in sim/"
  echo "$netlist" >> "$files"
fi
echo tb/pwe_xcheck_tb.sv >> "$files"

while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$files"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

options=(--top pwe_xcheck_tb --timescale 1ns/1ps)
if [ "$target" = netlist ]; then
  options+=(-nospecify)
fi

log=$out/xcheck.log
poppy sim -f "$files" "${options[@]}" > "$log" 2>&1
status=$?

grep "^XCHECK " "$log" | grep -v "^XCHECK \(PASS\|FAIL\)$" | head -30
if [ $status -ne 0 ]; then
  tail -20 "$log"
  fail "the simulator ended with status $status, see $log"
fi
[ "$(grep -c '^XCHECK PASS$' "$log")" -eq 1 ] || fail "see $log"
grep -q '^XCHECK FAIL' "$log" && fail "see $log"
echo "XCHECK PASS"
