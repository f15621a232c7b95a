# ===========================================================================
# write_views.tcl : abstract, parasitics and one corner's timing view
# ===========================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file carries the same wires, those that the final
# stage extracted as sign-off does.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(VIEW_RC)
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The functional constraints without set_driving_cell, so that no clock port driver enters the model's arcs.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name pwe_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# The memories have typical views only, so every corner's model is an estimate. The file says so itself.
set stream [open $::env(VIEW_LIB)]
set text [read $stream]
close $stream
set note "memories timed from typical-only views with a 10% derate: an estimate"
set count [regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]
if {$count != 1} {
  error "write_views: no library comment in $::env(VIEW_LIB)"
}
set stream [open $::env(VIEW_LIB) w]
puts -nonewline $stream $text
close $stream

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
