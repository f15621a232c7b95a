#!/usr/bin/env bash
# ===========================================================================
# eqcheck.sh : prove a netlist equal to the RTL
# ===========================================================================

set -euo pipefail

usage="usage: tools/eqcheck.sh NETLIST [--scan] [--golden SYNTH_NETLIST]"
netlist=
golden=
scan=0
while (( $# )); do
  case $1 in
    --scan)   scan=1 ;;
    --golden) (( $# > 1 )) || { echo "$usage" >&2; exit 1; }; golden=$2; shift ;;
    -*)       echo "$usage" >&2; exit 1 ;;
    *)        [[ -z $netlist ]] || { echo "$usage" >&2; exit 1; }; netlist=$1 ;;
  esac
  shift
done
[[ -n $netlist ]] || { echo "$usage" >&2; exit 1; }

fail() {
  echo "eqcheck.sh: $*" >&2
  exit 1
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

[[ -f $netlist ]] || fail "missing input $netlist"
netlist=$(realpath "$netlist")
if [[ -n $golden ]]; then
  [[ -f $golden ]] || fail "missing input $golden"
  golden=$(realpath "$golden")
fi
repo=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$repo"

# The design, build folder, sources, libraries and executables come from the Makefile, which reads
# design.json and takes the same overrides.
make_value() {
  make -s --no-print-directory --eval="eqcheck-value: ; @echo \$($1)" eqcheck-value
}
design=$(make_value DESIGN)
build=$(make_value BUILD)
threads=$(make_value NUM_CORES)
read -r -a sources   <<< "$(make_value RTL_FILES)"
read -r -a libraries <<< "$(make_value SLOW_CELL_LIBS) $(make_value MEMORY_LIBS)"
synthesis_exe=$(make_value SYNTHESIS_EXE)
eqcheck_exe=${EQCHECK_EXE:-eqcheck}

wall_s=${EQCHECK_WALL_S:-1200}
stages=${EQCHECK_STAGES:-$build/synth/stages}
clocks="'clk_core', 'clk_rx', 'clk_dmd', 'clk_scan'"
scan_outputs=scan_out

(( ${#sources[@]} )) || fail "no RTL files: $(make_value DESIGN_JSON) is missing or empty"
for file in "${sources[@]}" "${libraries[@]}"; do
  [[ -f $file ]] || fail "missing input $file"
done
[[ -n $golden || -f $stages/hints.lec ]] || fail "no synthesis stages in $stages"

# ---------------------------------------------------------------------------
# Work folder
# ---------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder with every input copied one level below.
stage=$(basename "$(dirname "$netlist")")
work=$build/eqcheck/$stage$( (( scan )) && echo -scan || true)
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
work=$(cd "$work" && pwd -P)

# ---------------------------------------------------------------------------
# Scan outputs
# ---------------------------------------------------------------------------

# The RTL ties the scan outputs low and the stitched chains drive them, so with --scan they are taken off
# both sides and become a plain wire of the netlist.
take_off_port() {
  python3 - "$1" "$2" "$design" "$scan_outputs" <<'EOF' || fail "$scan_outputs not taken off $1"
import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()

header = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + port + r"\s*;", r"\1wire\2 " + port + ";", text,
                      flags=re.M)
if count != 1:
    sys.exit(f"{port} is declared {count} times")
open(target, "w").write(text)
EOF
}

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

# With --golden the routed netlist is proved against the synthesized one, which has its own run against the
# RTL. Straight against the RTL, the search found no relation between the registers once the reset
# synchronizers and the shift-mode clock chains were in, and ended without a verdict.
if [[ -n $golden ]]; then
  if (( scan )); then
    take_off_port "$golden" "$work/in/ref.v"
  else
    cp "$golden" "$work/in/ref.v"
  fi
  : > "$work/in/findings.txt"
else
  cp -r "$stages" "$work/in/stages"
  ref_args=(--top "$design" --threads "$threads" --findings "$work/in/findings.txt" -o "$work/in/ref.v")
  for library in "${libraries[@]}"; do
    ref_args+=(--lib "$library")
  done
  if (( scan )); then
    ref_args+=(--remove-port "$scan_outputs")
  fi
  "$synthesis_exe" ref "${ref_args[@]}" "${sources[@]}" > "$work/ref.log" 2>&1 ||
    { tail -20 "$work/ref.log"; fail "reference not written"; }
fi

# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------

if (( scan )); then
  take_off_port "$netlist" "$work/in/net.v"
else
  cp "$netlist" "$work/in/net.v"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# The netlist has to agree whatever an x of the reference holds (golden_x free). The reference's own x, such
# as an unreachable default of a parallel case, are listed in the log for the reader.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  echo "eqcheck.sh: the reference has these findings, proved with golden_x free:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/  /'
fi

cd "$work"
liberty_list=$(printf "'%s', " "${libraries[@]}")
{
  echo "input_paths:"
  if [[ -n $golden ]]; then
    echo "  - ['in/ref.v']"
    echo "  - ['in/net.v']"
  else
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
  fi
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  echo "liberty_files: [${liberty_list%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  if (( scan )); then
    echo "constants: {scan_en: 0}"
  fi
  if [[ -z $golden ]]; then
    echo "coarse_cells: true"
    echo "hints: ['in/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall_s"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
} > job.yaml

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# The budget ends the search with exit 2; the time-out only catches a run that hangs past it.
status=0
timeout --kill-after=60 $(( wall_s + 600 )) "$eqcheck_exe" --config job.yaml > eqcheck.out 2>&1 || status=$?

grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/.*\] //' || true
case $status in
  0)       echo "eqcheck.sh: equivalent, $work" ;;
  124|137) echo "eqcheck.sh: no verdict within $(( wall_s + 600 )) s, $work" >&2 ;;
  *)       echo "eqcheck.sh: failed with exit $status, $work" >&2 ;;
esac
exit "$status"
