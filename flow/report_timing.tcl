# ===========================================================================
# report_timing.tcl : slack per clock, area and flavours of a stage
# ===========================================================================

read_db $::env(STAGE_DB)
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_sdc $::env(STAGE_SDC)
source $::env(STAGE_RC)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slack per clock
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Area and flavours
# ---------------------------------------------------------------------------

set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "standard cells $cells"
dict for {flavour count} $flavours {
  puts [format "flavour %-3s %7d %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_design_area
