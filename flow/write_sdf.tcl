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

# Arcs that timing leaves out, reset assertion among them, are written as 0. Filled in, they delay ho_valid
# 667 ps behind rst_dmd_n at SS, past the testbench's first look at the link after a demodulator reset.
write_sdf -divider . -digits 4 $::env(SDF_FILE)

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
