# ===========================================================================
# func.sdc : functional mode constraints of pwe (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 709.22
set rx_period   32552.08
set dmd_period  1017.25

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is generated on the output of the clock gate on the core root. The gate passes the first half of every
# other clk_core cycle, so clk_cfg rises with every other rising clk_core edge and falls with the falling edge after
# it: edges 1, 2 and 5 of clk_core, a quarter of its period high. The pin is found by query, since synthesis
# flattens the name.
set gate_pins [get_pins -hierarchical -quiet *u_gate_cfg*/GCLK]
if {[llength $gate_pins] != 1} {
  error "func.sdc: expected one clk_cfg gate output *u_gate_cfg*/GCLK, found [llength $gate_pins]"
}
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $gate_pins

# The timer also passes clk_core itself through the gate, which would clock the clk_cfg registers on clk_core as
# well and time their paths at its period. clk_core is stopped at the loads of the gate's output, so that they
# take clk_cfg alone, as the hardware does.
set gate_loads [get_pins -of_objects [get_nets -of_objects $gate_pins] -filter "direction==input"]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] $gate_loads

create_clock -name clk_rx  -period $rx_period  [get_ports clk_rx]
create_clock -name clk_dmd -period $dmd_period [get_ports clk_dmd]

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 21.3  [get_clocks clk_core]
set_clock_uncertainty -setup 42.6  [get_clocks clk_cfg]
set_clock_uncertainty -setup 976.6 [get_clocks clk_rx]
set_clock_uncertainty -setup 30.6  [get_clocks clk_dmd]
set_clock_uncertainty -hold  8.0   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: every root mux passes its functional clock and the scan flops take their D input.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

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
# Samples (clk_rx)
# ---------------------------------------------------------------------------

set rx_inputs [get_ports {rx_data[*] rx_valid rx_last}]
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max 16300.0 $rx_inputs
set_input_delay {*}$outside -min 0.0     $rx_inputs

# ---------------------------------------------------------------------------
# Hand-off link (clk_dmd)
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_dmd]
set_input_delay  {*}$outside -max 400.0 [get_ports ho_ready]
set_input_delay  {*}$outside -min 0.0   [get_ports ho_ready]
set_output_delay {*}$outside -max 400.0 [get_ports {ho_data[*] ho_valid ho_first ho_last}]
set_output_delay {*}$outside -min 0.0   [get_ports {ho_data[*] ho_valid ho_first ho_last}]

# ---------------------------------------------------------------------------
# AXI4-Lite and interrupt (clk_cfg)
# ---------------------------------------------------------------------------

set axi_inputs  [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
                            axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
                            axi_rresp[*] axi_rvalid}]
set outside [at_mean_arrival clk_cfg]
set_input_delay  {*}$outside -max 780.0 $axi_inputs
set_input_delay  {*}$outside -min 0.0   $axi_inputs
set_output_delay {*}$outside -max 780.0 $axi_outputs
set_output_delay {*}$outside -min 0.0   $axi_outputs
set_output_delay {*}$outside -max [expr {0.4 * 2 * $core_period}] [get_ports cfg_irq]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_irq]

# ---------------------------------------------------------------------------
# Divider phase (clk_core)
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports cfg_phase]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_phase]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# clk_rx, clk_dmd and the clk_core pair are asynchronous and meet only at synchronizers and handshakes. Each
# crossing is bounded to one core period, so that a bus held by a handshake settles within one receiving cycle.
set core_pair [get_clocks {clk_core clk_cfg}]

# Receive side into the core: sample register and toggle, held for a whole clk_rx period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rx] -to $core_pair
# No hold check on the receive crossing: the receiver synchronizes the toggle before it reads the sample.
set_false_path -hold -from [get_clocks clk_rx] -to $core_pair

# Hand-off FIFO, core to demodulator side: words and write pointer.
set_max_delay $core_period -ignore_clock_latency -from $core_pair -to [get_clocks clk_dmd]
# No hold check: the write pointer is Gray-coded and synchronized before a word is read.
set_false_path -hold -from $core_pair -to [get_clocks clk_dmd]

# Hand-off FIFO, demodulator side to core: read pointer and reset state.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_dmd] -to $core_pair
# No hold check: the core synchronizes the read pointer.
set_false_path -hold -from [get_clocks clk_dmd] -to $core_pair

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_rx_n rst_dmd_n}]

# Reset inputs assert asynchronously and reach the reset synchronizers, which time the release; the wire to
# them is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# rst_dmd_n also gates ho_valid, which must be low 300 ps after the port falls, before the link's next sample
# half a clk_dmd period later. The bound counts over the port's 400 ps output budget, so it leaves 300 ps
# from port to port.
set_max_delay 700.0 -ignore_clock_latency -from [get_ports rst_dmd_n] -to [get_ports ho_valid]
# rst_core_n reaches only the data pin of its request synchronizer, so it is given the synchronizer's clock;
# the bound above still sets its budget.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
# No hold check on the reset inputs: their release is synchronized.
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The scan ports carry no data in functional mode, but their first and last flip-flops are ordinary registers
# here, most of them on clk_core. They keep the shift mode's 40% budget against clk_core, so every chain end has
# a setup and a hold check in both modes.
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# The chain whose first flip-flops are the receive side's sample register takes its scan input there, on
# clk_rx, which is asynchronous to clk_core. Functional mode holds every scan input out, so that crossing
# carries nothing: it is bounded to one clk_rx period, the receiving domain's, and has no hold check. Shift
# mode times it on clk_scan.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk_rx]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk_rx]
