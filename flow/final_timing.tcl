# ===========================================================================
# final_timing.tcl : slack of one corner on the extracted wires
# ===========================================================================

# One corner a session, on the wires that flow/extract_rc.tcl extracted from the final DEF as sign-off does.
# The wires come before the constraints, so that the port budgets take their reference registers by extracted
# clock arrivals. The stock final report timed the layout tool's own extraction with both corners loaded, and
# read setup at SS 13.4 ps over sign-off's on run 50.
foreach lib $::env(FINAL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)

set corner $::env(FINAL_CORNER)
set report [open $::env(FINAL_REPORT) a]
puts $report [format "%-22s %8.1f" setup_slack_${corner}_ps [worst_slack -max]]
puts $report [format "%-22s %8.1f" hold_slack_${corner}_ps  [worst_slack -min]]
if {$corner eq "slow"} {
  puts $report [format "%-22s %8.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
close $report

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2
