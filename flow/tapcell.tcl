# ===========================================================================
# tapcell.tcl : well taps and row ends around the macros
# ===========================================================================

# Taps every 25 um keep every cell within the kit's 30 um of a tap. Rows are cut one halo away from each macro.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
