# ===========================================================================
# final_timing.tcl : slack per corner on the extracted wires
# ===========================================================================

# The final report reads the extracted file once for all corners, which leaves the fast corner's hold a few
# picoseconds off. Each corner reads it again on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_timing.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-22s %8.1f" setup_slack_${corner}_ps [worst_slack -max -corner $corner]]
  puts $report [format "%-22s %8.1f" hold_slack_${corner}_ps  [worst_slack -min -corner $corner]]
}
puts $report [format "%-22s %8.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
