# ===========================================================================
# synth.tcl : gatesyn synthesis of pwe at the slow corner
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings from make
# ---------------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set sdc_dir    $::env(SYNTH_SDC_DIR)
set out_dir    $::env(SYNTH_OUT_DIR)
set cell_libs  $::env(SYNTH_CELL_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set dont_use   $::env(SYNTH_DONT_USE)
set threads    $::env(SYNTH_THREADS)

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the memories, which are in ns and pF, come last.
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
foreach pattern $dont_use {
  set_dont_use -quiet $pattern
}

# ---------------------------------------------------------------------------
# Design rules and registers
# ---------------------------------------------------------------------------

# Registers keep their names and stay even where they are constant or equal from reset, so that the
# register-level checks after layout pair every flop with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Read and constrain
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc -read_dir $sdc_dir $sdc

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist -flat $out_dir/$top.v
