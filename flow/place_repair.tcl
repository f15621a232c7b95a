# ===========================================================================
# place_repair.tcl : setup and mode-net repair after placement sizing
# ===========================================================================

# Setup only: hold is repaired once the clock trees exist. Flavours are not swapped, so the SLVT share stays
# near the fifth that synthesis leaves, under the 32% limit.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap -verbose
report_worst_slack -max

# ---------------------------------------------------------------------------
# Mode nets
# ---------------------------------------------------------------------------

# scan_mode and scan_en are constant under the functional constraints, so the stock repair passes over their
# nets, while sign-off still checks their slew. They are repaired here with the case analysis lifted.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
