# ===========================================================================
# shift_hold.tcl : hold repair of shift mode after the clock tree
# ===========================================================================

# Shift mode clocks every tree from clk_scan, so chains that pass between trees and the crossings, which are
# false in functional mode, need hold repair of their own. It runs in a session with the shift constraints
# alone, so the functional constraints that the later stages read stay as they are.

define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set before [llength [$block getInsts]]
report_worst_slack -min
repair_timing -hold -hold_margin 0.005 -skip_vt_swap -skip_crit_vt_swap
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
puts "shift_hold: [expr {[llength [$block getInsts]] - $before}] hold buffers added"

write_db $::env(STAGE_DB)
