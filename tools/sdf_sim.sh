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
delays=max
seed=1
jobs=3
plusargs=""
probe=""
analyze=0
wall_s=${SDF_SIM_WALL_S:-3600}
kit_models=${KIT_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

# The testbench samples the clk_cfg outputs half a clk_core period after each clk_cfg edge. At the slow corner
# the routed outputs settle up to about 430 ps after their registers' clock, inside the 638 ps that the port
# budget leaves but after that sample point at 709 ps, so the timed runs use a 1 ns clk_core.
period=1.0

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
            "$repo/tb/pwe_tb_memcheck.sv" "$repo/scripts/reset_levels.sv" \
            "$repo/scripts/compare_trace.py"; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
[ -n "$runs" ] || fail "no run named"
case "$delays" in max|min) ;; *) fail "--delays takes max or min" ;; esac
ls "$kit_models"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $kit_models"

# A probe is a module of the caller's that dumps a few signals. It runs as one more top on both sides, and
# SDF_SIM_LAYOUT tells it the netlist's names. It gets +probe_dump with a file in the output folder.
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
rm -rf "$out/cells"
mkdir "$out/cells"

# ---------------------------------------------------------------------------
# Cell models and netlist
# ---------------------------------------------------------------------------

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
  echo "$design_dir/$file" >> "$out/rtl.f"
done
{ echo "$out/pwe_layout.v"; echo "$repo/tb/pwe_layout.sv"; } >> "$out/layout.f"
echo "$repo/tb/pwe_tb_trace.sv" | tee -a "$out/rtl.f" >> "$out/layout.f"
echo "$repo/tb/pwe_tb_memcheck.sv" >> "$out/layout.f"
echo "$repo/scripts/reset_levels.sv" >> "$out/layout.f"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Both sides run from the repository, where the testbench finds its test cases. Timing checks are reported
# but leave their notifiers at rest, since the synchronizers meet asynchronous edges by design.
cd "$repo" || fail "cannot enter $repo"
common=(--top "$bench_top" --top pwe_tb_trace --timescale 1ns/1ps --threads 1 --seed "$seed" "+period_ns=$period")
for arg in $plusargs; do
  case "$arg" in
    +*) common+=("$arg") ;;
    *)  fail "--plusargs takes +NAME or +NAME=VALUE words, not $arg" ;;
  esac
done

simulate() {
  local side=$1 run=$2 start=$SECONDS status
  local probe_args=()
  if [ -n "$probe" ]; then
    [ "$side" = rtl ] || probe_args+=(+define+SDF_SIM_LAYOUT)
    probe_args+=("$probe" --top "$probe_top" "+probe_dump=$out/${side}_$run.vcd")
  fi
  if [ "$side" = rtl ]; then
    timeout "$wall_s" poppy sim -f "$out/rtl.f" "${probe_args[@]}" "${common[@]}" "+test=$run" > "$out/rtl_$run.log" 2>&1
  else
    rm -f "$out/layout_${run}_checks.txt"
    timeout "$wall_s" poppy sim -f "$out/layout.f" "${probe_args[@]}" "${common[@]}" --top pwe_tb_memcheck --top pwe_reset_levels --timescale-override 1ns/1ps \
      -sdf "$delays:$bench_top.dut.u_layout=$sdf" -sdf_macro "$macros" +no_notifier \
      -tchk_report "$out/layout_${run}_checks.txt" "+test=$run" \
      "+core_arrival_ps=$core_arrival" "+dmd_arrival_ps=$dmd_arrival" > "$out/layout_$run.log" 2>&1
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
  }' "$out/lockup_flops.txt" "$sdf" | sort -u > "$lockup_limits"

misses=0
summary="$out/summary.txt"
printf "%-14s %-10s %-10s %8s %8s %11s %11s  %s\n" run rtl layout "rtl s" "layout s" violations "off synch." trace \
  > "$summary"
for run in $runs; do
  read -r rtl_status rtl_time < "$out/rtl_$run.status"
  read -r layout_status layout_time < "$out/layout_$run.status"
  rtl_verdict=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$out/rtl_$run.log" | cut -c1-10)
  layout_verdict=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$out/layout_$run.log" | cut -c1-10)
  [ "$rtl_status" -eq 0 ] || rtl_verdict="exit $rtl_status"
  [ "$layout_status" -eq 0 ] || layout_verdict="exit $layout_status"

  # Setup and hold misses are expected on the first stage of a synchronizer and in the reset synchronizers,
  # whose inputs are asynchronous, and within 2 ns of a reset port falling, because the kit's flip-flops
  # also check their data while the reset holds them. A core reset clears the hand-off's clk_dmd read side
  # asynchronously to clk_dmd up to 12 clk_core cycles after its port falls (ten in release 1.1), so misses of
  # those flip-flops count as reset misses for that long. The ring memories' own checks take every input on
  # every edge, so the testbench's enabled checks (tb/pwe_tb_memcheck.sv) stand in for them. Any other miss is
  # a timing fault of the layout. Nor is a miss while all four reset ports are low (scripts/reset_levels.sv
  # prints their levels): every domain is then held in reset, and at power-on the flip-flops that the resets
  # hold and the register files come out of X as the clocks start, some of them on a clock edge. A core reset
  # acts inside the block at the ninth clk_core edge after its port falls (interface document, section 6.2),
  # so misses from eight to twelve clk_core cycles after rst_core_n falls count as reset misses as well.
  checks=$out/layout_${run}_checks.txt
  if [ -f "$checks" ] && ! grep -q "^RESETS 0 " "$out/layout_$run.log"; then
    violations="no levels"
    faults="no levels"
  elif [ -f "$checks" ]; then
    violations=$(awk 'NR > 1' "$checks" | wc -l)
    awk -F'\t' -v limits="$lockup_limits" -v read_side_ps="$(awk -v p="$period" 'BEGIN { print 2000 + 12000 * p }')" \
      -v period_ps="$(awk -v p="$period" 'BEGIN { print 1000 * p }')" '
      FILENAME == limits { split($0, field, " "); lockup[field[1] " " field[2]] = 1; next }
      FILENAME != checks {
        if ($0 ~ /^RESET [0-9]+$/) { split($0, field, " "); reset[++resets] = field[2] }
        if ($0 ~ /^RESETS [0-9]+ [01x][01x][01x][01x]$/) {
          split($0, field, " "); change[++changes] = field[2]; level[changes] = field[3]
          if (changes > 1 && substr(level[changes - 1], 1, 1) == "1" && substr(field[3], 1, 1) == "0")
            core_fall[++core_falls] = field[2]
        }
        next
      }
      FNR > 1 && $2 !~ /\.sync_stage1(\[|\$)/ && $2 !~ /\.release_stage[12]\$/ &&
      $2 !~ /\.u_ring\.g_macro\[[0-9]+\]\.u_sram\.g_wide\.u_macro$/ {
        held = ""
        for (i = 1; i <= changes && change[i] <= $1; i++) held = level[i]
        if (held == "0000") next
        for (i = 1; i <= resets; i++) if ($1 >= reset[i] && $1 <= reset[i] + 2000) next
        for (i = 1; i <= core_falls; i++) if ($1 >= core_fall[i] + 8 * period_ps && $1 <= core_fall[i] + 12 * period_ps) next
        if ($2 ~ /\.u_handoff\.(u_write_sync\.|fetch_ptr|taken_ptr|taken_gray|presented_counted)/)
          for (i = 1; i <= resets; i++) if ($1 >= reset[i] && $1 <= reset[i] + read_side_ps) next
        name = $2; sub(/^pwe_tb\.dut\.u_layout\./, "", name)
        if ((name " " $7) in lockup) next
        print
      }' "$lockup_limits" "$out/layout_$run.log" checks="$checks" "$checks" > "$out/layout_${run}_faults.txt"
    grep "^MEMCHECK FAIL" "$out/layout_$run.log" >> "$out/layout_${run}_faults.txt"
    faults=$(wc -l < "$out/layout_${run}_faults.txt")
    if ! grep -q "^MEMCHECK .*accesses" "$out/layout_$run.log"; then
      faults="no memcheck"
    fi
  else
    violations="none"
    faults="no report"
  fi

  python3 "$repo/scripts/compare_trace.py" --reference "$out/rtl_$run.log" --candidate "$out/layout_$run.log" \
    --name "$run" > "$out/compare_$run.txt" 2>&1
  trace_status=$?
  trace=$([ $trace_status -eq 0 ] && echo same || echo differ)

  printf "%-14s %-10s %-10s %8s %8s %11s %11s  %s\n" "$run" "${rtl_verdict:-none}" "${layout_verdict:-none}" \
    "$rtl_time" "$layout_time" "$violations" "$faults" "$trace" >> "$summary"
  if [ "$rtl_verdict" != "BENCH PASS" ] || [ "$layout_verdict" != "BENCH PASS" ] || [ "$faults" != 0 ] \
     || [ $trace_status -ne 0 ]; then
    misses=$((misses + 1))
  fi
done

cat "$summary"
for run in $runs; do
  grep -h "^MISS" "$out/compare_$run.txt"
done
echo "delays $delays from $sdf, clk_core $period ns, seed $seed"
[ "$misses" -eq 0 ] || fail "$misses of the runs differ or failed, see $out"
echo "SDF SIM PASS"
