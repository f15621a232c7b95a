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
  output logic       rst_config_sync_n,
  output logic       rst_rx_sync_n,
  output logic       rst_dmd_sync_n,
  output logic       rst_dmd_port_n,

  // isolation of the clk_core and clk_cfg crossings
  output logic       core_isolate,
  output logic       core_ready,
  output logic       cfg_isolate,

  output logic       cfg_phase
);

  // -------------------------------------------------------------------------
  // Root muxes
  // -------------------------------------------------------------------------

  logic clk_core_root;

  pwe_clock_mux u_mux_core (
    .clk0    (clk_core),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_core_root)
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
  // Core reset
  // -------------------------------------------------------------------------

  // The request is synchronized before it acts. The clk_cfg side isolates
  // the core from the synchronized request on. core_ready falls one cycle
  // later and isolates the clk_dmd side of the hand-off through a
  // synchronizer there, which takes up to three clk_dmd cycles (3.05 ns).
  // The core logic is reset CORE_DELAY cycles after core_ready falls
  // (4.26 ns), so that no clk_dmd flip-flop takes a word while the reset
  // clears the hand-off pointers. core_ready stays low while the request is
  // still in the delay line, so that a reset pulse shorter than the line
  // keeps both isolations until its release. A path through a reset pin is
  // not timed.
  localparam int CORE_DELAY = 6;

  logic                  core_request_synced;
  logic                  core_request_n;
  logic [CORE_DELAY-1:0] core_delay_n;
  logic                  core_lead_n;

  pwe_sync u_rst_core_request (
    .clk   (clk_aon),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_request_synced)
  );

  assign core_request_n = core_request_synced | scan_mode;

  always_ff @(posedge clk_aon) begin
    core_delay_n <= {core_delay_n[CORE_DELAY-2:0], core_request_n};
    core_lead_n  <= core_delay_n[CORE_DELAY-1];
    core_ready   <= core_request_n & (&core_delay_n) & core_lead_n & rst_core_sync_n;
  end

  pwe_reset_sync u_rst_core (
    .clk        (clk_aon),
    .rst_n      (core_lead_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  // lifted one cycle after the release
  assign core_isolate = ~(core_request_n & core_ready);

  // -------------------------------------------------------------------------
  // Configuration reset
  // -------------------------------------------------------------------------

  // The port logic and cfg_phase take the reset at once. The request for
  // the rest passes a second synchronizer, after which the core stops
  // taking arm commands. One cycle later the configuration registers are
  // reset from this side, because clk_cfg stops with them. They are
  // released one clk_cfg edge after the divider restarts, so that they take
  // their reset value on a clock edge as well and do not depend on a
  // falling reset edge alone.
  logic phase_release_n;
  logic cfg_request_synced;
  logic cfg_request_n;
  logic cfg_lead_n;
  logic cfg_restart_n;
  logic config_hold_n;
  logic cfg_ready;

  pwe_reset_sync u_rst_div (
    .clk        (clk_aon),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (phase_release_n)
  );

  pwe_sync u_rst_cfg_request (
    .clk   (clk_aon),
    .rst_n (1'b1),
    .d     (phase_release_n),
    .q     (cfg_request_synced)
  );

  assign cfg_request_n = cfg_request_synced | scan_mode;

  always_ff @(posedge clk_aon) begin
    cfg_lead_n    <= cfg_request_n;
    cfg_restart_n <= cfg_lead_n;
    config_hold_n <= cfg_request_n & cfg_restart_n;
    cfg_ready     <= cfg_request_n & config_hold_n;
  end

  assign rst_config_sync_n = config_hold_n | scan_mode;
  assign cfg_isolate       = ~(cfg_request_n & cfg_ready);

  pwe_reset_sync u_rst_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_cfg_sync_n)
  );

  // -------------------------------------------------------------------------
  // Receive and demodulator resets
  // -------------------------------------------------------------------------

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

  // A second synchronizer of the demodulator reset, whose output drives only the ho_valid gate at the
  // port: low one clear-to-output delay after rst_dmd_n falls, whatever the pulse length, and high again
  // only after the release, while the output register is still held clear by the clk_dmd reset tree.
  pwe_reset_sync u_rst_dmd_port (
    .clk        (clk_dmd_tree),
    .rst_n      (rst_dmd_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_dmd_port_n)
  );

  // -------------------------------------------------------------------------
  // clk_cfg: every other clk_core cycle
  // -------------------------------------------------------------------------

  // A clock gate on the core root passes the first half of every other core
  // cycle, so clk_cfg rises with every other rising clk_core edge and is
  // high for a quarter of its period. In shift mode the test enable opens
  // the gate and clk_cfg is clk_scan. The gate's output is low whenever its
  // clock is, so with every clock port low no change of scan_mode can move
  // clk_cfg. Generated clock clk_cfg is defined on the gate's output.
  //
  // The enable is the next state of a divide-by-two register with no reset,
  // which stops and starts only through its data input. An enable with an
  // asynchronous clear could change inside the gate's latch window and
  // shorten a clk_cfg pulse.
  logic cfg_divider;
  logic cfg_enable;

  assign cfg_enable = cfg_lead_n & ~cfg_divider;

  always_ff @(posedge clk_aon) begin
    cfg_divider <= cfg_enable;
  end

  pwe_clock_gate u_gate_cfg (
    .clk         (clk_core_root),
    .enable      (cfg_enable),
    .test_enable (scan_mode),
    .gclk        (clk_cfg)
  );

  // cfg_phase comes from a flip-flop on an ordinary leaf of the tree. It is
  // high in the core cycle that ends on a rising clk_cfg edge, as is the
  // gate's enable, and falls at once when rst_cfg_n falls.
  logic phase_flag;

  always_ff @(posedge clk_aon or negedge phase_release_n) begin
    if (!phase_release_n) begin
      phase_flag <= 1'b0;
    end else begin
      phase_flag <= cfg_request_n & ~phase_flag;
    end
  end

  assign cfg_phase = phase_flag;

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
