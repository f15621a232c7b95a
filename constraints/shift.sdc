# ===========================================================================
# shift.sdc : scan shift mode constraints of pwe (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set scan_period 10000.0

create_clock -name clk_scan -period $scan_period [get_ports clk_scan]

set_clock_uncertainty -setup 300.0 [get_clocks clk_scan]
set_clock_uncertainty -hold  8.0   [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: the four root muxes pass clk_scan to every tree, and the clock gates open on their test enable.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories have typical views only, so they carry twice the standard-cell derate at every corner: on
# their delay arcs, and on the setup and hold checks at their pins, which grow by 10% (the timer applies the
# early factor of -cell_check to hold checks and the late one to setup checks).
set memory_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells
set_timing_derate -early 1.10 -cell_check $memory_cells
set_timing_derate -late  1.10 -cell_check $memory_cells

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Scan chains (clk_scan)
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_scan]
set_input_delay  {*}$outside -max [expr {0.4 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Memories and synchronizers (clk_scan)
# ---------------------------------------------------------------------------

# The memory wrappers hold every chip, read and write enable low while scan_mode is high, so the address and data
# pins of the macros are never sampled in shift mode. Their paths carry no test data and are left out.
set memory_inputs [get_pins {*/addr_in[*] */wd_in[*] */raddr_in[*] */waddr_in[*] */wdata_in[*]}]
set_false_path -to $memory_inputs

# The first stages of the synchronizers are on no scan chain, and in shift mode no scan flop reads their
# outputs, so what they capture while shifting is never used. Only the stages fed from a register are named.
# Those of the reset synchronizers and of the configuration request take a constant in shift mode, and the core
# reset request's takes its reset input, which is bounded below.
set sync_first_stages [get_pins {u_capture.u_toggle_sync.sync_stage1*/D u_capture.u_arm_sync.sync_stage1*/D
                                 u_capture.u_rx_reset_sync.sync_stage1*/D
                                 u_handoff.u_taken_sync.sync_stage1*/D u_handoff.u_status_sync.sync_stage1*/D
                                 u_handoff.u_write_sync.sync_stage1*/D u_handoff.u_core_ready_sync.sync_stage1*/D}]
set_false_path -to $sync_first_stages

# ---------------------------------------------------------------------------
# Functional ports (clk_scan)
# ---------------------------------------------------------------------------

# The functional ports are held quiet by the tester during shift. They are timed on clk_scan at the same 40%
# so that no path is left unconstrained.
set functional_inputs [get_ports {rx_data[*] rx_valid rx_last ho_ready axi_awaddr[*] axi_awvalid axi_wdata[*]
                                  axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set functional_outputs [get_ports {ho_data[*] ho_valid ho_first ho_last axi_awready axi_wready axi_bresp[*]
                                   axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid cfg_irq cfg_phase}]
set_input_delay  {*}$outside -max [expr {0.4 * $scan_period}] $functional_inputs
set_input_delay  {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_rx_n rst_dmd_n}]

# Reset inputs assert asynchronously and reach only the reset synchronizers, which scan_mode holds inactive
# at their outputs; the wire to them is bounded to one core period as in functional mode.
set_max_delay 709.22 -ignore_clock_latency -from $reset_inputs
# The gate from rst_dmd_n to ho_valid keeps its 300 ps from port to port, over that output's budget here.
set_max_delay [expr {0.4 * $scan_period + 300.0}] -ignore_clock_latency -from [get_ports rst_dmd_n] \
  -to [get_ports ho_valid]
# rst_core_n reaches only the data pin of its request synchronizer, a clk_scan register in shift mode, so it is
# given that clock; the bound above still sets its budget.
set_input_delay 0.0 -clock clk_scan [get_ports rst_core_n]
# No hold check on the reset inputs: their release is synchronized.
set_false_path -hold -from $reset_inputs
