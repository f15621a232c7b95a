# ===========================================================================
# eco_clock_target.tcl : clk_cfg root arrival on the released database
# ===========================================================================

# The clk_cfg tree starts at the output of the cfg root mux. Its arrival there, at one corner without derates
# and with placement wires, is the target for the clock gate and delay buffers that replace the divider path.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
unset_timing_derate

set root_pin [get_pins u_clkctl.u_mux_cfg.u_cell/Y]
set core_pin [get_pins u_clkctl.u_mux_core.u_cell/Y]
set late  [get_property $root_pin arrival_max_rise]
set early [get_property $root_pin arrival_min_rise]
if {![string is double -strict $late] || ![string is double -strict $early]} {
  error "eco_clock_target: no clk_cfg arrival at the cfg root mux"
}

set stream [open $::env(ECO_TARGET) w]
puts $stream [format "clk_cfg_root_late_ps  %.2f" $late]
puts $stream [format "clk_cfg_root_early_ps %.2f" $early]
puts $stream [format "clk_core_root_late_ps %.2f" [get_property $core_pin arrival_max_rise]]
close $stream
