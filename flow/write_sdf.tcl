# ===========================================================================
# write_sdf.tcl : delays of the routed layout at one corner
# ===========================================================================

foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------

# The timer leaves out the flip-flops' set and reset arcs and the arcs from pins that the case analysis holds
# constant, and the writer gives them 0. SDF_OPTIONS can ask the layout tool's writer to fill them in, so that a
# clear reaches its flip-flops in a timed run as late as on the layout, while every other arc keeps the timer's
# value.
set options [expr {[info exists ::env(SDF_OPTIONS)] ? $::env(SDF_OPTIONS) : ""}]
write_sdf {*}$options -divider . -digits 4 $::env(SDF_FILE)

# ---------------------------------------------------------------------------
# Mean clock arrival at the registers
# ---------------------------------------------------------------------------

# The testbench drives and samples the ports against these times, the reference of the port budgets. The
# shift-mode delays need none, since the shift testbench drives and samples its ports at mid-period.
if {[info exists ::env(SDF_ARRIVALS)]} {
  set arrivals [open $::env(SDF_ARRIVALS) w]
  foreach clock {clk_core clk_cfg clk_rx clk_dmd} {
    puts $arrivals [format "%-9s %8.2f" $clock [mean_clock_arrival $clock]]
  }
  close $arrivals
}
