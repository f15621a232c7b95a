# ===========================================================================
# func_hold.tcl : functional hold repair after the tree, fast corner
# ===========================================================================

# With the slow corner loaded as well, the timer gives the divided clock clk_cfg the slow corner's latency up
# to its divider at the fast corner too, and repair then pads clk_cfg to clk_core paths that sign-off, which
# times one corner at a time, finds met. Functional hold is therefore repaired with the fast corner alone.

foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set before [llength [$block getInsts]]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_vt_swap -skip_crit_vt_swap
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
puts "func_hold: [expr {[llength [$block getInsts]] - $before}] hold buffers added"

write_db $::env(STAGE_DB)
