# ===========================================================================
# write_views.tcl : abstract, parasitics and one corner's timing view
# ===========================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The top drives the clock ports itself, so their driving cell stays out of every arc of the model.
set_drive 0 [get_ports {clk_core clk_rx clk_dmd clk_scan}]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(VIEW_RC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name pwe_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
