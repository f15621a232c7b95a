// ===========================================================================
// pwe_clkctl.sv : scan muxes, root gates, divider, reset synchronizers
// ===========================================================================

module pwe_clkctl
  import pwe_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_rx,
  input  logic       clk_dmd,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       rst_rx_n,
  input  logic       rst_dmd_n,

  // gate enables
  input  logic       ring_wake,
  input  logic       replay_wake,
  input  logic       replay_active,

  // event strobes stretched to two core cycles
  input  logic [6:0] event_strobe,
  output logic [6:0] event_level,

  // clock trees
  output logic       clk_aon,
  output logic       clk_ring,
  output logic       clk_replay,
  output logic       clk_cfg,
  output logic       clk_rx_tree,
  output logic       clk_dmd_tree,

  // synchronized resets
  output logic       rst_core_sync_n,
  output logic       rst_cfg_sync_n,
  output logic       rst_rx_sync_n,
  output logic       rst_dmd_sync_n,

  output logic       cfg_phase
);

  // -------------------------------------------------------------------------
  // Root muxes
  // -------------------------------------------------------------------------

  logic clk_core_root;
  logic clk_divided;

  pwe_clock_mux u_mux_core (
    .clk0    (clk_core),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_core_root)
  );

  pwe_clock_mux u_mux_cfg (
    .clk0    (clk_divided),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_cfg)
  );

  pwe_clock_mux u_mux_rx (
    .clk0    (clk_rx),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_rx_tree)
  );

  pwe_clock_mux u_mux_dmd (
    .clk0    (clk_dmd),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_dmd_tree)
  );

  // -------------------------------------------------------------------------
  // Core branches
  // -------------------------------------------------------------------------

  logic ring_enable;
  logic replay_enable;

  // Both gates also open while the core is in reset, so that every
  // flip-flop of the gated branches takes its reset value on a clock edge
  // and does not depend on a falling reset edge alone.
  assign clk_aon       = clk_core_root;
  assign ring_enable   = ring_wake | replay_active | ~rst_core_sync_n;
  assign replay_enable = replay_wake | replay_active | ~rst_core_sync_n;

  pwe_clock_gate u_gate_ring (
    .clk         (clk_core_root),
    .enable      (ring_enable),
    .test_enable (scan_mode),
    .gclk        (clk_ring)
  );

  pwe_clock_gate u_gate_replay (
    .clk         (clk_core_root),
    .enable      (replay_enable),
    .test_enable (scan_mode),
    .gclk        (clk_replay)
  );

  // -------------------------------------------------------------------------
  // Reset synchronizers
  // -------------------------------------------------------------------------

  logic rst_div_sync_n;

  pwe_reset_sync u_rst_core (
    .clk        (clk_aon),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  // The divider's reset is released on the ungated core clock, because
  // clk_cfg does not run until the divider does.
  pwe_reset_sync u_rst_div (
    .clk        (clk_aon),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_div_sync_n)
  );

  pwe_reset_sync u_rst_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_cfg_sync_n)
  );

  pwe_reset_sync u_rst_rx (
    .clk        (clk_rx_tree),
    .rst_n      (rst_rx_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_rx_sync_n)
  );

  pwe_reset_sync u_rst_dmd (
    .clk        (clk_dmd_tree),
    .rst_n      (rst_dmd_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_dmd_sync_n)
  );

  // -------------------------------------------------------------------------
  // Divide by two
  // -------------------------------------------------------------------------

  logic cfg_divider;

  always_ff @(posedge clk_aon or negedge rst_div_sync_n) begin
    if (!rst_div_sync_n) begin
      cfg_divider <= 1'b0;
    end else begin
      cfg_divider <= ~cfg_divider;
    end
  end

  // generated clock clk_cfg is defined on this buffer's output
  BUFx2_ASAP7_75t_R u_div_buf (
    .A (cfg_divider),
    .Y (clk_divided)
  );

  // The divider is clocked early as the source of clk_cfg, so the port
  // takes the phase from a copy of it on an ordinary leaf of the tree.
  logic phase_divider;

  always_ff @(posedge clk_aon or negedge rst_div_sync_n) begin
    if (!rst_div_sync_n) begin
      phase_divider <= 1'b0;
    end else begin
      phase_divider <= ~phase_divider;
    end
  end

  // clk_cfg rises at the edge that sets the divider
  assign cfg_phase = rst_div_sync_n & ~phase_divider;

  // -------------------------------------------------------------------------
  // Event stretchers
  // -------------------------------------------------------------------------

  logic [6:0] event_delayed;

  always_ff @(posedge clk_aon or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      event_delayed <= '0;
    end else begin
      event_delayed <= event_strobe;
    end
  end

  assign event_level = event_strobe | event_delayed;

endmodule
