#!/usr/bin/env bash
# ===========================================================================
# sdf_sim.sh : testbench on the routed netlist with layout delays
# ===========================================================================

set -u

usage="usage: tools/sdf_sim.sh --netlist V --sdf SDF --arrivals TXT --out DIR [--design JSON] [--runs 'NAME ...']
       [--period NS] [--delays max|min] [--seed N] [--jobs N] [--plusargs 'TEXT'] [--probe SV] [--analyze]"

repo=$(cd "$(dirname "$0")/.." && pwd)
design=$repo/design.json
netlist=""
sdf=""
arrivals=""
out=""
runs="axi long_prefix"
period=0.70922
delays=max
seed=1
jobs=3
plusargs=""
probe=""
analyze=0
wall_s=${SDF_SIM_WALL_S:-3600}
kit_models=${KIT_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)  netlist=$2; shift ;;
    --sdf)      sdf=$2; shift ;;
    --arrivals) arrivals=$2; shift ;;
    --out)      out=$2; shift ;;
    --design)   design=$2; shift ;;
    --runs)     runs=$2; shift ;;
    --period)   period=$2; shift ;;
    --delays)   delays=$2; shift ;;
    --seed)     seed=$2; shift ;;
    --jobs)     jobs=$2; shift ;;
    --plusargs) plusargs=$2; shift ;;
    --probe)    probe=$2; shift ;;
    --analyze)  analyze=1 ;;
    *)          echo "$usage"; echo "SDF SIM FAIL"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "sdf_sim: $*"
  echo "SDF SIM FAIL"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

[ -n "$netlist" ] && [ -n "$sdf" ] && [ -n "$arrivals" ] && [ -n "$out" ] || { echo "$usage"; fail "missing option"; }
command -v poppy > /dev/null || fail "poppy is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
for file in "$netlist" "$sdf" "$arrivals" "$design" "$repo/tb/pwe_layout.sv" "$repo/tb/pwe_tb_trace.sv" \
            "$repo/tb/pwe_tb_memcheck.sv" "$repo/scripts/reset_levels.sv" "$repo/scripts/port_budget.sv" \
            "$repo/scripts/compare_trace.py"; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
[ -n "$runs" ] || fail "no run named"
case "$delays" in max|min) ;; *) fail "--delays takes max or min" ;; esac
ls "$kit_models"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $kit_models"

# the runs start in the repository
absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}
netlist=$(absolute "$netlist")
sdf=$(absolute "$sdf")
arrivals=$(absolute "$arrivals")

# A probe is a module of the caller's that dumps a few signals. It runs as one more top on both sides, where
# the design sits under pwe_tb.dut.u_layout, and SDF_SIM_LAYOUT tells it the netlist's names. It gets
# +probe_dump with a file in the output folder.
probe_top=""
if [ -n "$probe" ]; then
  [ -s "$probe" ] || fail "missing or empty probe $probe"
  probe=$(cd "$(dirname "$probe")" && pwd)/$(basename "$probe")
  probe_top=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$probe" | head -n 1)
  [ -n "$probe_top" ] || fail "no module in probe $probe"
fi

arrival() {
  awk -v clock="$1" '$1 == clock && $2 ~ /^[0-9.]+$/ && $2 > 0 { print $2; found = 1 } END { exit !found }' "$arrivals"
}
core_arrival=$(arrival clk_core) || fail "no clk_core arrival in $arrivals"
cfg_arrival=$(arrival clk_cfg) || fail "no clk_cfg arrival in $arrivals"
dmd_arrival=$(arrival clk_dmd) || fail "no clk_dmd arrival in $arrivals"

design_dir=$(cd "$(dirname "$design")" && pwd)
read_design() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' "$design" "$1"
}
bench_top=$(read_design '[d["bench"]["top"]]') || fail "no bench top in $design"
rtl_files=$(read_design 'd["files"]') || fail "no RTL files in $design"
bench_files=$(read_design 'd["bench"]["files"]') || fail "no bench files in $design"
macros=$(read_design '[",".join(d["macros"])]') || fail "no macros in $design"

mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# ---------------------------------------------------------------------------
# Clock advance
# ---------------------------------------------------------------------------

# The testbench samples the clk_cfg outputs half a clk_core period after its clk_core edge, which at 709.22 ps
# is 284 ps before the AXI4-Lite outputs' budget point (780 ps of output delay). clk_core is therefore advanced
# so that the clk_cfg registers clock 1.5 periods less 780 ps ahead of the testbench's edge. That sample then
# falls on the budget point, and the AXI4-Lite inputs, driven 100 ps after the testbench's edge, arrive 384 ps
# after the registers'. cfg_phase is sampled past its own budget point there, so scripts/port_budget.sv times it.
#
# The RTL runs under the same wrapper with the same advance, so that its synchronizers from clk_rx and clk_dmd
# take the same edges as the netlist's. Its clk_dmd is delayed by less than 1 ps (1,017.25 ps less 1,017 ps).
axi_output_ps=780
read -r advance_ps wrapper_arrival_ps < <(awk -v p="$period" -v core="$core_arrival" -v cfg="$cfg_arrival" \
  -v budget="$axi_output_ps" 'BEGIN {
    advance = 1500 * p - budget + cfg - core
    arrival = core + advance
    if (arrival >= 1000 * p) arrival -= 1000 * p
    if (advance < 0 || arrival <= 0) exit 1
    printf "%.2f %.2f\n", advance, arrival
  }') || fail "no clk_core advance for a $period ns period"
rtl_dmd_arrival_ps=1017

# ---------------------------------------------------------------------------
# Clear arcs
# ---------------------------------------------------------------------------

# Every set and reset arc of the flip-flops must carry its delay, so that a clear lands as late as on the
# layout. A file written without them gives these arcs 0.
read -r clear_arcs clear_zero < <(awk '/IOPATH \(?(negedge |posedge )?(RESETN|SETN)\)? / {
    arcs++
    rest = $0
    nonzero = 0
    while (match(rest, /-?[0-9]+\.[0-9]+/)) {
      if (substr(rest, RSTART, RLENGTH) + 0 != 0) nonzero = 1
      rest = substr(rest, RSTART + RLENGTH)
    }
    if (!nonzero) zero++
  }
  END { printf "%d %d\n", arcs, zero }' "$sdf")
[ "$clear_arcs" -gt 0 ] || fail "no set or reset arc in $sdf"
[ "$clear_zero" -eq 0 ] || fail "$clear_zero of the $clear_arcs set and reset arcs in $sdf are 0"

# ---------------------------------------------------------------------------
# Cell models and netlist
# ---------------------------------------------------------------------------

rm -rf "$out/cells"
mkdir "$out/cells"

# The kit models only the RVT cells, so renamed copies serve for the LVT and SLVT cells.
for model in "$kit_models"/asap7sc7p5t_*.v; do
  cp "$model" "$out/cells/R_$(basename "$model")"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/cells/${flavour}_$(basename "$model")"
  done
done

# The netlist sits under a wrapper of the design's name that moves the port clocks.
sed 's/^module pwe (/module pwe_layout (/' "$netlist" > "$out/pwe_layout.v"
[ "$(grep -c '^module pwe_layout (' "$out/pwe_layout.v")" -eq 1 ] || fail "no module pwe in $netlist"

# ---------------------------------------------------------------------------
# File lists
# ---------------------------------------------------------------------------

rm -f "$out/pwe_rtl.sv"
: > "$out/rtl.f"
: > "$out/layout.f"
ls "$out"/cells/*.v >> "$out/layout.f"
for file in $bench_files; do
  path=$design_dir/$file
  [ -f "$path" ] || fail "missing bench source $path"
  echo "$path" >> "$out/rtl.f"
  # the kit's own models stand in for the cells that the RTL instantiates
  grep -qE '^\s*module\s+\w+_ASAP7_75t_' "$path" || echo "$path" >> "$out/layout.f"
done
for file in $rtl_files; do
  [ -f "$design_dir/$file" ] || fail "missing RTL source $design_dir/$file"
  if grep -q '^module pwe\b' "$design_dir/$file"; then
    sed 's/^module pwe\b/module pwe_layout/' "$design_dir/$file" > "$out/pwe_rtl.sv"
    echo "$out/pwe_rtl.sv" >> "$out/rtl.f"
  else
    echo "$design_dir/$file" >> "$out/rtl.f"
  fi
done
[ -s "$out/pwe_rtl.sv" ] || fail "no module pwe in the RTL of $design"
echo "$repo/tb/pwe_layout.sv" >> "$out/rtl.f"
{ echo "$out/pwe_layout.v"; echo "$repo/tb/pwe_layout.sv"; } >> "$out/layout.f"
echo "$repo/tb/pwe_tb_trace.sv" | tee -a "$out/rtl.f" >> "$out/layout.f"
echo "$repo/tb/pwe_tb_memcheck.sv" >> "$out/layout.f"
echo "$repo/scripts/reset_levels.sv" >> "$out/layout.f"
echo "$repo/scripts/port_budget.sv" >> "$out/layout.f"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Both sides run from the repository, where the testbench finds its test cases. Timing checks are reported
# but leave their notifiers at rest, since the synchronizers meet asynchronous edges by design. Time steps are
# 10 fs, because 1 ps steps round the half period of 354.61 ps up and run clk_core at 710 ps.
cd "$repo" || fail "cannot enter $repo"
common=(--top "$bench_top" --top pwe_tb_trace --timescale 1ns/10fs --threads 1 --seed "$seed" "+period_ns=$period")
for arg in $plusargs; do
  case "$arg" in
    +*) common+=("$arg") ;;
    *)  fail "--plusargs takes +NAME or +NAME=VALUE words, not $arg" ;;
  esac
done

# The wires to the output ports are annotated too, since the port budgets end at the ports.
simulate() {
  local side=$1 run=$2 start=$SECONDS status
  local probe_args=()
  if [ -n "$probe" ]; then
    [ "$side" = rtl ] || probe_args+=(+define+SDF_SIM_LAYOUT)
    probe_args+=("$probe" --top "$probe_top" "+probe_dump=$out/${side}_$run.vcd")
  fi
  if [ "$side" = rtl ]; then
    timeout "$wall_s" poppy sim -f "$out/rtl.f" "${probe_args[@]}" "${common[@]}" "+test=$run" \
      "+core_arrival_ps=$advance_ps" "+dmd_arrival_ps=$rtl_dmd_arrival_ps" > "$out/rtl_$run.log" 2>&1
  else
    rm -f "$out/layout_${run}_checks.txt"
    timeout "$wall_s" poppy sim -f "$out/layout.f" "${probe_args[@]}" "${common[@]}" --top pwe_tb_memcheck \
      --top pwe_reset_levels --top pwe_port_budget --timescale-override 1ns/10fs \
      -sdf "$delays:$bench_top.dut.u_layout=$sdf" -sdf_macro "$macros" -sdf_port_wires +no_notifier \
      -tchk_report "$out/layout_${run}_checks.txt" "+test=$run" \
      "+core_arrival_ps=$wrapper_arrival_ps" "+dmd_arrival_ps=$dmd_arrival" \
      "+budget_core_arrival_ps=$core_arrival" "+budget_cfg_arrival_ps=$cfg_arrival" > "$out/layout_$run.log" 2>&1
  fi
  status=$?
  echo "$status $((SECONDS - start))" > "$out/${side}_$run.status"
}

# --analyze judges the logs of an earlier run in the same folder again, without simulating.
for run in $runs; do
  if [ "$analyze" -eq 1 ]; then
    for side in rtl layout; do
      [ -s "$out/${side}_$run.status" ] && [ -s "$out/${side}_$run.log" ] || fail "--analyze: no $side run of $run in $out"
    done
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  simulate rtl "$run" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  simulate layout "$run" &
done
wait

# ---------------------------------------------------------------------------
# Flip-flops that each reset reaches
# ---------------------------------------------------------------------------

# Read from the netlist, so that the lists follow the RTL. A flip-flop is cleared by a reset when the reset's
# port or synchronizer reaches its set or reset pin through any gates: the core reset through its
# synchronizer at the ninth clk_core edge, the other three at once. A follower of the core reset is a
# flip-flop or memory on clk_core, without the core reset, that takes data from a cleared flip-flop through
# logic alone. A scan input, which scan_en holds out, counts for nothing.
reset_flops=$out/reset_flops.txt
python3 - "$out/pwe_layout.v" > "$reset_flops" <<'TRACE' || fail "cannot trace the resets in $netlist"
import re
import sys

clock_pins = ("CLK", "clk", "rclk", "wclk")
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
state = re.compile(r"(DFF|SDF|DHL|DLL|ICG|TIE|fake)")
storage = re.compile(r"(DFF|SDF|fake)")
cfg_gate = "u_clkctl.u_gate_cfg.u_cell"

declaration = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
cells = {}
driver = {}
for match in declaration.finditer(open(sys.argv[1]).read()):
    cell, name = match[1], match[2].lstrip("\\")
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {pin: [net.strip() for net in nets.strip("{} \n").split(",") if net.strip()]
            for pin, nets in connection.findall(match[3])}
    cells[name] = (cell, pins)
    for pin, nets in pins.items():
        if pin in outputs or pin.endswith("_out"):
            for net in nets:
                driver[net] = name
sys.setrecursionlimit(100000)

# state elements and ports behind a net, through gates
sources = {}


def trace(net):
    if net not in sources:
        sources[net] = set()
        name = driver.get(net)
        if name is None:
            sources[net] = {net}
        elif state.match(cells[name][0]):
            sources[net] = {name}
        else:
            found = set()
            for pin, nets in cells[name][1].items():
                if pin in outputs or (name.endswith("_scan_mux") and pin == "B1"):
                    continue
                for source in nets:
                    found |= trace(source)
            sources[net] = found
    return sources[net]


# clock ports behind a clock pin, and whether the clk_cfg gate lies between
clocks = {}


def clock(net):
    if net not in clocks:
        clocks[net] = (frozenset(), False)
        name = driver.get(net)
        if name is None:
            clocks[net] = (frozenset({net}), False)
        elif state.match(cells[name][0]) and not cells[name][0].startswith("ICG"):
            clocks[net] = (frozenset(), False)
        else:
            cell, pins = cells[name]
            if cell.startswith("ICG"):
                nets = pins["CLK"]
            else:
                nets = [net for pin, found in pins.items() if pin not in outputs for net in found]
            ports, gated = set(), name == cfg_gate
            for source in nets:
                found, through = clock(source)
                ports |= found
                gated = gated or through
            clocks[net] = (frozenset(ports), gated)
    return clocks[net]


# The core reset starts at its synchronizer's output. A port's reset starts at the port and at every reset
# synchronizer that the port clears.
reset_sources = {name: {source for pin in ("RESETN", "SETN") for net in pins.get(pin, []) for source in trace(net)}
                 for name, (cell, pins) in cells.items()}
roots = {"core": {name for name in cells if re.match(r"u_clkctl\.u_rst_core\.release_stage2\b", name)}}
for port in ("rst_cfg_n", "rst_rx_n", "rst_dmd_n"):
    roots[port] = {port} | {name for name, found in reset_sources.items()
                            if re.search(r"\.release_stage2\b", name) and port in found}
cleared = {label: {name for name, found in reset_sources.items() if found & sources} for label, sources in roots.items()}
if not all(cleared.values()):
    sys.exit("a reset clears no flip-flop: " + " ".join(label for label, names in cleared.items() if not names))

followers = set()
for name, (cell, pins) in cells.items():
    if not storage.match(cell) or name in cleared["core"]:
        continue
    clock_nets = [net for pin in clock_pins for net in pins.get(pin, [])]
    if not clock_nets:
        continue
    ports, gated = clock(clock_nets[0])
    if "clk_core" not in ports or gated:
        continue
    skipped = clock_pins + ("SI", "SE", "RESETN", "SETN")
    data = [net for pin, nets in pins.items()
            if pin not in outputs and not pin.endswith("_out") and pin not in skipped for net in nets]
    if any(source in cleared["core"] for net in data for source in trace(net)):
        followers.add(name)

for label, names in cleared.items():
    for name in sorted(names):
        print(label, name)
for name in sorted(followers):
    print("follower", name)
TRACE

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# Scan flip-flops whose scan input comes from a lockup latch take another tree's data there in functional
# mode, where scan_en holds that input out. Their checks whose limit is one of that input's are left out.
lockup_limits=$out/lockup_si_limits.txt
awk '/^ [A-Za-z0-9_]+ +[^ ]+ +\(/ { instance = $2; sub(/^\\/, "", instance) }
     /\.SI\(scan_lockup_/ { print instance }' "$out/pwe_layout.v" > "$out/lockup_flops.txt"
awk -v delays="$delays" '
  FNR == NR { flop[$1] = 1; next }
  /\(INSTANCE / { instance = $2; sub(/\)$/, "", instance); gsub(/\\/, "", instance) }
  (instance in flop) && /\((SETUP|HOLD) .*edge SI\)/ {
    value = $NF; gsub(/[()]/, "", value); split(value, corner, ":")
    limit = (delays == "max") ? corner[3] : corner[1]
    printf "%s %d\n", instance, limit + 0.5
  }' "$out/lockup_flops.txt" "$sdf" > "$lockup_limits.unsorted" || fail "cannot read the lockup limits from $sdf"
sort -u "$lockup_limits.unsorted" > "$lockup_limits"

misses=0
summary="$out/summary.txt"
printf "%-14s %-10s %-10s %8s %8s %11s %11s %9s  %s\n" run rtl layout "rtl s" "layout s" violations "off synch." \
  "late out." trace > "$summary"
for run in $runs; do
  read -r rtl_status rtl_time < "$out/rtl_$run.status"
  read -r layout_status layout_time < "$out/layout_$run.status"
  rtl_verdict=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$out/rtl_$run.log" | cut -c1-10)
  layout_verdict=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$out/layout_$run.log" | cut -c1-10)
  [ "$rtl_status" -eq 0 ] || rtl_verdict="exit $rtl_status"
  [ "$layout_status" -eq 0 ] || layout_verdict="exit $layout_status"

  # Setup and hold misses that are no timing fault of the layout, each left out for the reason named in
  # layout_RUN_excused.txt (the lists of flip-flops are in reset_flops.txt):
  # - synchronizer: the first stage of a synchronizer, whose input is asynchronous by design;
  # - reset synchronizer: both stages of a reset synchronizer, whose clear is asynchronous by design;
  # - ring memory: the ring memories' own checks, which take every input on every edge, while the testbench's
  #   enabled checks (tb/pwe_tb_memcheck.sv) stand in for them;
  # - all resets low: every domain is held in reset (scripts/reset_levels.sv prints the four reset ports'
  #   levels), and at power-on the flip-flops and register files come out of X as the clocks start;
  # - reset fall: within 2 ns of rst_cfg_n, rst_rx_n or rst_dmd_n falling, the flip-flops that this reset
  #   clears at once, because the kit's flip-flops also check their data while the reset holds them;
  # - core reset: from eight to twelve clk_core cycles after rst_core_n falls, the flip-flops that the core
  #   reset clears and its followers. The core reset acts at the ninth clk_core edge after the fall
  #   (interface document, section 6.2), so their data changes with the clear and not with a clock edge;
  # - read side: the hand-off's clk_dmd read side up to 12 clk_core cycles and 2 ns after rst_core_n falls,
  #   because the core reset clears its pointers asynchronously to clk_dmd once the isolation has stopped
  #   every load;
  # - lockup: checks of the scan input of a flip-flop behind a lockup latch (above).
  # Any other miss is a timing fault of the layout, the clk_cfg registers and the clk_dmd output register in
  # a core reset included. The report counts time in the simulator's step, which its summary line names.
  checks=$out/layout_${run}_checks.txt
  unit_ps=$(sed -n 's/^\[tchk\] .*(report-only, unit \([0-9]*\)\(fs\|ps\)).*/\1 \2/p' "$out/layout_$run.log" | \
    awk 'NR == 1 { print $1 * ($2 == "fs" ? 0.001 : 1) }')
  if [ -f "$checks" ] && ! grep -q "^RESETS 0 " "$out/layout_$run.log"; then
    violations="no levels"
    faults="no levels"
  elif [ -f "$checks" ] && [ -z "$unit_ps" ]; then
    violations="no unit"
    faults="no unit"
  elif [ -f "$checks" ]; then
    violations=$(awk 'NR > 1' "$checks" | wc -l)
    awk -F'\t' -v limits="$lockup_limits" -v flops="$reset_flops" -v unit="$unit_ps" \
      -v excused="$out/layout_${run}_excused.txt" -v period_ps="$(awk -v p="$period" 'BEGIN { print 1000 * p }')" '
      function excuse(reason) {
        print reason "\t" $0 > excused
      }
      BEGIN { split("core rst_cfg_n rst_rx_n rst_dmd_n", port, " ") }
      FILENAME == limits { split($0, field, " "); lockup[field[1] " " field[2]] = 1; next }
      FILENAME == flops { split($0, field, " "); reached[field[1], field[2]] = 1; next }
      FILENAME != checks {
        if ($0 ~ /^RESETS [0-9]+ [01x][01x][01x][01x]$/) {
          split($0, field, " "); change[++changes] = field[2]; level[changes] = field[3]
          if (changes > 1)
            for (p = 1; p <= 4; p++)
              if (substr(level[changes - 1], p, 1) == "1" && substr(field[3], p, 1) == "0")
                fall[port[p], ++falls[port[p]]] = field[2]
        }
        next
      }
      FNR == 1 { printf "" > excused; next }
      {
        t = $1 * unit
        name = $2; sub(/^pwe_tb\.dut\.u_layout\./, "", name)
        if (name ~ /\.sync_stage1(\[|\$)/) { excuse("synchronizer"); next }
        if (name ~ /\.release_stage[12]\$/) { excuse("reset synchronizer"); next }
        if (name ~ /^u_ring\.g_macro\[[0-9]+\]\.u_sram\.g_wide\.u_macro$/) { excuse("ring memory"); next }
        held = ""
        for (i = 1; i <= changes && change[i] <= t; i++) held = level[i]
        if (held == "0000") { excuse("all resets low"); next }
        for (p = 2; p <= 4; p++)
          if ((port[p], name) in reached)
            for (i = 1; i <= falls[port[p]]; i++)
              if (t >= fall[port[p], i] && t <= fall[port[p], i] + 2000) { excuse("reset fall"); next }
        if (("core", name) in reached || ("follower", name) in reached)
          for (i = 1; i <= falls["core"]; i++) {
            since = t - fall["core", i]
            if (since >= 8 * period_ps && since <= 12 * period_ps) { excuse("core reset"); next }
          }
        if (name ~ /^u_handoff\.(u_write_sync\.|fetch_ptr|taken_ptr|taken_gray|presented_counted)/)
          for (i = 1; i <= falls["core"]; i++)
            if (t >= fall["core", i] && t <= fall["core", i] + 2000 + 12 * period_ps) { excuse("read side"); next }
        if ((name " " int($7 * unit + 0.5)) in lockup) { excuse("lockup"); next }
        print
      }' "$lockup_limits" "$reset_flops" "$out/layout_$run.log" checks="$checks" "$checks" \
      > "$out/layout_${run}_faults.txt"
    # The testbench's enabled checks of the ring memories are judged by the same reasons: while all resets are
    # low, and in the core reset's window, since the core reset clears the registers that drive the memories'
    # enables and address (every ring memory is a follower in reset_flops.txt).
    awk -v flops="$reset_flops" -v excused="$out/layout_${run}_excused.txt" \
      -v period_ps="$(awk -v p="$period" 'BEGIN { print 1000 * p }')" '
      FILENAME == flops { split($0, field, " "); reached[field[1], field[2]] = 1; next }
      pass == 1 {
        if ($0 ~ /^RESETS [0-9]+ [01x][01x][01x][01x]$/) {
          split($0, field, " "); change[++changes] = field[2]; level[changes] = field[3]
          if (changes > 1 && substr(level[changes - 1], 1, 1) == "1" && substr(field[3], 1, 1) == "0")
            core_fall[++core_falls] = field[2]
        }
        next
      }
      pass == 2 && /^MEMCHECK FAIL / {
        t = $3 * 1000
        if (!match($0, /u_ring_[0-9]+\./)) { print; next }
        name = "u_ring.g_macro[" substr($0, RSTART + 7, RLENGTH - 8) "].u_sram.g_wide.u_macro"
        held = ""
        for (i = 1; i <= changes && change[i] <= t; i++) held = level[i]
        if (held == "0000") { print "all resets low\t" $0 >> excused; next }
        if (("core", name) in reached || ("follower", name) in reached)
          for (i = 1; i <= core_falls; i++) {
            since = t - core_fall[i]
            if (since >= 8 * period_ps && since <= 12 * period_ps) { print "core reset\t" $0 >> excused; next }
          }
        print
      }' "$reset_flops" pass=1 "$out/layout_$run.log" pass=2 "$out/layout_$run.log" \
      >> "$out/layout_${run}_faults.txt"
    faults=$(wc -l < "$out/layout_${run}_faults.txt")
    if ! grep -q "^MEMCHECK .*accesses" "$out/layout_$run.log"; then
      faults="no memcheck"
    fi
  else
    violations="none"
    faults="no report"
  fi

  # Every entry of the SDF must have been applied, every memory timed at its pins.
  if ! awk '/^\[sdf\] / {
        found = 1
        if (!match($0, /cells [0-9]+\/[0-9]+ matched \(0 not found, 0 CELLTYPE mismatch\)/)) bad = 1
        else { split(substr($0, RSTART + 6), count, /[\/ ]/); if (count[1] != count[2]) bad = 1 }
        if (!match($0, /IOPATH [0-9]+ \([0-9]+ applied\)/)) bad = 1
        else { split(substr($0, RSTART + 7), count, /[ (]+/); if (count[1] != count[2]) bad = 1 }
        if (!match($0, /INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\)/)) bad = 1
        else { split(substr($0, RSTART + 18), count, /[ (]+/); if (count[1] != count[2]) bad = 1 }
        if (!match($0, /TIMINGCHECK [0-9]+ \([0-9]+ applied\)/)) bad = 1
        else { split(substr($0, RSTART + 12), count, /[ (]+/); if (count[1] != count[2]) bad = 1 }
        if ($0 !~ /skipped constructs 0;/ || $0 !~ /parse errors 0;/) bad = 1
        if (!match($0, /macro shells: [0-9]+\/[0-9]+ matched/)) bad = 1
        else { split(substr($0, RSTART + 14), count, /[\/ ]/); if (count[1] != count[2] || count[1] == 0) bad = 1 }
      }
      END { exit !(found && !bad) }' "$out/layout_$run.log"; then
    faults="annotation"
  fi

  # Each output group must have been timed, and no change may come after its budget point.
  late=$(awk '/^BUDGET (cfg_phase|axi|cfg_irq) changes [0-9]+ / { groups++; late += $NF
                if ($2 != "cfg_irq" && $4 == 0) idle++ }
              END { if (groups != 3 || idle) print "no probe"; else print late + 0 }' "$out/layout_$run.log")

  python3 "$repo/scripts/compare_trace.py" --reference "$out/rtl_$run.log" --candidate "$out/layout_$run.log" \
    --name "$run" > "$out/compare_$run.txt" 2>&1
  trace_status=$?
  trace=$([ $trace_status -eq 0 ] && echo same || echo differ)

  printf "%-14s %-10s %-10s %8s %8s %11s %11s %9s  %s\n" "$run" "${rtl_verdict:-none}" "${layout_verdict:-none}" \
    "$rtl_time" "$layout_time" "$violations" "$faults" "$late" "$trace" >> "$summary"
  if [ "$rtl_verdict" != "BENCH PASS" ] || [ "$layout_verdict" != "BENCH PASS" ] || [ "$faults" != 0 ] \
     || [ "$late" != 0 ] || [ $trace_status -ne 0 ]; then
    misses=$((misses + 1))
  fi
done

cat "$summary"
for run in $runs; do
  grep -h "^MISS" "$out/compare_$run.txt"
  grep -h "^BUDGET MISS" "$out/layout_$run.log"
  [ -f "$out/layout_${run}_excused.txt" ] && sort "$out/layout_${run}_excused.txt" | \
    awk -F'\t' -v run="$run" '{ count[$1]++; if (count[$1] == 1) order[++reasons] = $1 }
      END {
        line = "excused in " run ":"
        for (i = 1; i <= reasons; i++) line = line (i > 1 ? "," : "") " " order[i] " " count[order[i]]
        if (reasons) print line
      }'
done
echo "delays $delays from $sdf, clk_core $period ns advanced by $advance_ps ps, seed $seed"
echo "$clear_arcs set and reset arcs annotated; core reset clears $(grep -c '^core ' "$reset_flops") flip-flops," \
  "$(grep -c '^follower ' "$reset_flops") follow them"
[ "$misses" -eq 0 ] || fail "$misses of the runs differ or failed, see $out"
echo "SDF SIM PASS"
