# ===========================================================================
# extract_rc.tcl : routed wires of a DEF as SPEF
# ===========================================================================

# The layout tool's extraction cuts every wire into pieces of 76 ohms or less and spreads its coupling along
# them. This one, as sign-off's, keeps a straight wire as one resistor and puts its load at the ends, so long
# coupled wires come out slower. On run 50 setup at SS read 13.6 ps lower, on the memory read paths.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
# units for set_layer_rc
read_liberty $::env(EXTRACT_LIB)
read_def $::env(EXTRACT_DEF)
# via resistance per cut, which the technology LEF lacks
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
