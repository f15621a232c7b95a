# ===========================================================================
# spare_eco_timing.tcl : paths through the rewired spare flip-flop
# ===========================================================================

# One corner a session, on extracted wires read before the constraints, as flow/final_timing.tcl does.
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)

set corner   $::env(SPARE_CORNER)
set flop     $::env(SPARE_FLOP)
set register $::env(SPARE_REGISTER)

# One path a group comes back, and the worst of them counts.
proc slack_of {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "spare_eco_timing: no path for $args"
  }
  return $worst
}

# Into the spare flop, and from it through the inverter and the scan mux into the register
set into_pin [get_pins $flop/D]
set from_pin [get_pins $flop/CLK]
set to_pin   [get_pins $register/D]

set report [open $::env(SPARE_TIMING_REPORT) a]
puts $report [format "%-34s %8.1f" "${corner} setup into spare ps"  [slack_of -path_delay max -to $into_pin]]
puts $report [format "%-34s %8.1f" "${corner} hold into spare ps"   [slack_of -path_delay min -to $into_pin]]
puts $report [format "%-34s %8.1f" "${corner} setup spare to register ps" \
  [slack_of -path_delay max -from $from_pin -to $to_pin]]
puts $report [format "%-34s %8.1f" "${corner} hold spare to register ps" \
  [slack_of -path_delay min -from $from_pin -to $to_pin]]
puts $report [format "%-34s %8.1f" "${corner} worst setup ps" [expr {[worst_slack -max]}]]
puts $report [format "%-34s %8.1f" "${corner} worst hold ps"  [expr {[worst_slack -min]}]]
close $report

report_checks -path_delay max -to $into_pin -format full_clock_expanded -fields {slew cap} -digits 2
report_checks -path_delay min -to $into_pin -format full_clock_expanded -fields {slew cap} -digits 2
report_checks -path_delay max -from $from_pin -to $to_pin -format full_clock_expanded -fields {slew cap} -digits 2
report_checks -path_delay min -from $from_pin -to $to_pin -format full_clock_expanded -fields {slew cap} -digits 2
