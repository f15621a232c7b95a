# ===========================================================================
# place_repair.tcl : setup repair after placement sizing
# ===========================================================================

# Setup only: hold is repaired once the clock trees exist. Flavours are not swapped, so the SLVT share stays
# near the fifth that synthesis leaves, under the 32% limit.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap -verbose
report_worst_slack -max
