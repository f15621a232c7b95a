// ===========================================================================
// pwe.sv : Embroidery-PWE paging warm-up engine, top level
// ===========================================================================

module pwe
  import pwe_pkg::*;
(
  // core clock and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // samples
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_last,

  // hand-off link
  input  logic         clk_dmd,
  input  logic         rst_dmd_n,
  output logic [127:0] ho_data,
  output logic         ho_valid,
  output logic         ho_first,
  output logic         ho_last,
  input  logic         ho_ready,

  // AXI4-Lite
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         cfg_irq,
  output logic         cfg_phase,

  // scan
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic clk_aon;
  logic clk_ring;
  logic clk_replay;
  logic clk_cfg;
  logic clk_rx_tree;
  logic clk_dmd_tree;
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic rst_config_sync_n;
  logic rst_rx_sync_n;
  logic rst_dmd_sync_n;
  logic rst_dmd_port_n;

  logic ring_wake;
  logic replay_wake;
  logic replay_active;
  logic [6:0] event_strobe;
  logic [6:0] event_level;
  logic       core_isolate;
  logic       core_ready;
  logic       cfg_isolate;

  pwe_clkctl u_clkctl (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .clk_dmd           (clk_dmd),
    .clk_scan          (clk_scan),
    .scan_mode         (scan_mode),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_rx_n          (rst_rx_n),
    .rst_dmd_n         (rst_dmd_n),
    .ring_wake         (ring_wake),
    .replay_wake       (replay_wake),
    .replay_active     (replay_active),
    .event_strobe      (event_strobe),
    .event_level       (event_level),
    .clk_aon           (clk_aon),
    .clk_ring          (clk_ring),
    .clk_replay        (clk_replay),
    .clk_cfg           (clk_cfg),
    .clk_rx_tree       (clk_rx_tree),
    .clk_dmd_tree      (clk_dmd_tree),
    .rst_core_sync_n   (rst_core_sync_n),
    .rst_cfg_sync_n    (rst_cfg_sync_n),
    .rst_config_sync_n (rst_config_sync_n),
    .rst_rx_sync_n     (rst_rx_sync_n),
    .rst_dmd_sync_n    (rst_dmd_sync_n),
    .rst_dmd_port_n    (rst_dmd_port_n),
    .core_isolate      (core_isolate),
    .core_ready        (core_ready),
    .cfg_isolate       (cfg_isolate),
    .cfg_phase         (cfg_phase)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  pwe_config_t        cfg_live;
  pwe_config_t        cfg_shadow;
  logic               cmd_arm;
  logic               capture_armed;
  logic               replay_busy;
  logic               handoff_busy;
  logic signed [15:0] solver_delay;
  logic signed [15:0] solver_shift;
  logic signed [31:0] solver_dinc;
  logic               solver_saturated;
  logic               solver_done;
  logic [15:0]        handoff_count;

  pwe_regs u_regs (
    .clk          (clk_cfg),
    .rst_n        (rst_cfg_sync_n),
    .rst_config_n (rst_config_sync_n),
    .scan_mode    (scan_mode),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .cfg          (cfg_live),
    .cmd_arm      (cmd_arm),
    .core_isolate (core_isolate),
    .st_armed     (capture_armed),
    .st_replay    (replay_busy),
    .st_handoff   (handoff_busy),
    .event_level  (event_level),
    .res_delay    (solver_delay),
    .res_shift    (solver_shift),
    .res_dinc     (solver_dinc),
    .res_count    (handoff_count),
    .irq          (cfg_irq)
  );

  // -------------------------------------------------------------------------
  // Capture and ring
  // -------------------------------------------------------------------------

  logic              arm_event;
  logic              arm_accept;
  logic              ring_wr_en;
  logic [SLOT_W-1:0] ring_wr_slot;
  logic [127:0]      ring_wr_data;
  logic              ring_rd_en;
  logic [SLOT_W-1:0] ring_rd_slot;
  logic [127:0]      ring_rd_data;
  logic              start_replay;
  logic [SLOT_W-1:0] last_slot;
  logic              ev_captured;
  logic              ev_early_last;
  logic              ev_rx_reset;

  pwe_capture u_capture (
    .clk_rx        (clk_rx_tree),
    .rst_rx_n      (rst_rx_sync_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_last       (rx_last),
    .clk_aon       (clk_aon),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_sync_n),
    .cmd_arm       (cmd_arm),
    .cfg_isolate   (cfg_isolate),
    .arm_event     (arm_event),
    .arm_accept    (arm_accept),
    .ring_wake     (ring_wake),
    .replay_wake   (replay_wake),
    .ring_wr_en    (ring_wr_en),
    .ring_wr_slot  (ring_wr_slot),
    .ring_wr_data  (ring_wr_data),
    .start_replay  (start_replay),
    .last_slot     (last_slot),
    .armed         (capture_armed),
    .ev_captured   (ev_captured),
    .ev_early_last (ev_early_last),
    .ev_rx_reset   (ev_rx_reset)
  );

  pwe_ring u_ring (
    .clk       (clk_ring),
    .rst_n     (rst_core_sync_n),
    .scan_mode (scan_mode),
    .wr_en     (ring_wr_en),
    .wr_slot   (ring_wr_slot),
    .wr_data   (ring_wr_data),
    .rd_en     (ring_rd_en),
    .rd_slot   (ring_rd_slot),
    .rd_data   (ring_rd_data)
  );

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_window;
  logic [LANES-1:0]       lane_flush;
  logic [LANES-1:0][31:0] lane_data;
  logic [31:0]            lane_phase;
  logic [31:0]            lane_inc;
  frame_tag_t [LANES-1:0] lane_tag;
  logic                   lane_clear_sums;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0][1:0]  ref_symbol;
  logic [LANES-1:0][9:0]  ref_tone;
  logic [LANES-1:0][1:0]  ref_bits;
  logic                   solver_start;
  logic                   handoff_start;
  logic                   ev_arm_busy;
  logic                   ev_bad_config;
  logic                   ev_saturated;
  logic                   ev_done;

  pwe_sequencer u_sequencer (
    .clk              (clk_replay),
    .rst_n            (rst_core_sync_n),
    .cfg_live         (cfg_live),
    .arm_event        (arm_event),
    .capture_armed    (capture_armed),
    .arm_accept       (arm_accept),
    .cfg              (cfg_shadow),
    .start_replay     (start_replay),
    .last_slot        (last_slot),
    .ring_rd_en       (ring_rd_en),
    .ring_rd_slot     (ring_rd_slot),
    .ring_rd_data     (ring_rd_data),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_window      (lane_window),
    .lane_flush       (lane_flush),
    .lane_data        (lane_data),
    .lane_phase       (lane_phase),
    .lane_inc         (lane_inc),
    .lane_tag         (lane_tag),
    .lane_clear_sums  (lane_clear_sums),
    .lane_idle        (lane_idle),
    .ref_symbol       (ref_symbol),
    .ref_tone         (ref_tone),
    .ref_bits         (ref_bits),
    .solver_start     (solver_start),
    .solver_done      (solver_done),
    .solver_shift     (solver_shift),
    .solver_dinc      (solver_dinc),
    .solver_saturated (solver_saturated),
    .handoff_start    (handoff_start),
    .handoff_busy     (handoff_busy),
    .replay_active    (replay_active),
    .replay_busy      (replay_busy),
    .ev_arm_busy      (ev_arm_busy),
    .ev_bad_config    (ev_bad_config),
    .ev_saturated     (ev_saturated)
  );

  // -------------------------------------------------------------------------
  // Replay lanes
  // -------------------------------------------------------------------------

  logic [LANES-1:0]                   cs_lane_rd_req;
  logic [LANES-1:0][1:0]              cs_lane_rd_antenna;
  logic [LANES-1:0][1:0]              cs_lane_rd_bank;
  logic [LANES-1:0][7:0]              cs_lane_rd_row;
  logic [LANES-1:0][63:0]             cs_lane_rdata;
  logic [LANES-1:0]                   cs_lane_wr_req;
  logic [LANES-1:0][1:0]              cs_lane_wr_antenna;
  logic [LANES-1:0][1:0]              cs_lane_wr_bank;
  logic [LANES-1:0][7:0]              cs_lane_wr_row;
  logic [LANES-1:0][63:0]             cs_lane_wdata;
  logic signed [LANES-1:0][SUM_W-1:0] lane_freq_re;
  logic signed [LANES-1:0][SUM_W-1:0] lane_freq_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pwe_lane u_lane (
      .clk        (clk_replay),
      .rst_n      (rst_core_sync_n),
      .scan_mode  (scan_mode),
      .cfg        (cfg_shadow),
      .in_valid   (lane_valid[lane]),
      .in_first   (lane_first[lane]),
      .in_window  (lane_window[lane]),
      .in_flush   (lane_flush[lane]),
      .in_data    (lane_data[lane]),
      .in_phase   (lane_phase),
      .in_inc     (lane_inc),
      .in_tag     (lane_tag[lane]),
      .clear_sums (lane_clear_sums),
      .ref_symbol (ref_symbol[lane]),
      .ref_tone   (ref_tone[lane]),
      .ref_bits   (ref_bits[lane]),
      .cs_rd_req     (cs_lane_rd_req[lane]),
      .cs_rd_antenna (cs_lane_rd_antenna[lane]),
      .cs_rd_bank    (cs_lane_rd_bank[lane]),
      .cs_rd_row     (cs_lane_rd_row[lane]),
      .cs_rdata      (cs_lane_rdata[lane]),
      .cs_wr_req     (cs_lane_wr_req[lane]),
      .cs_wr_antenna (cs_lane_wr_antenna[lane]),
      .cs_wr_bank    (cs_lane_wr_bank[lane]),
      .cs_wr_row     (cs_lane_wr_row[lane]),
      .cs_wdata      (cs_lane_wdata[lane]),
      .freq_re    (lane_freq_re[lane]),
      .freq_im    (lane_freq_im[lane]),
      .idle       (lane_idle[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Channel store and solver
  // -------------------------------------------------------------------------

  logic        cs_solver_req;
  logic [1:0]  cs_solver_antenna;
  logic [1:0]  cs_solver_bank;
  logic [7:0]  cs_solver_row;
  logic [63:0] cs_solver_rdata;
  logic        cs_handoff_req;
  logic [1:0]  cs_handoff_antenna;
  logic [1:0]  cs_handoff_bank;
  logic [7:0]  cs_handoff_row;
  logic [63:0] cs_handoff_rdata;

  pwe_cestore u_cestore (
    .clk             (clk_replay),
    .rst_n           (rst_core_sync_n),
    .scan_mode       (scan_mode),
    .lane_rd_req     (cs_lane_rd_req),
    .lane_rd_antenna (cs_lane_rd_antenna),
    .lane_rd_bank    (cs_lane_rd_bank),
    .lane_rd_row     (cs_lane_rd_row),
    .lane_rdata      (cs_lane_rdata),
    .lane_wr_req     (cs_lane_wr_req),
    .lane_wr_antenna (cs_lane_wr_antenna),
    .lane_wr_bank    (cs_lane_wr_bank),
    .lane_wr_row     (cs_lane_wr_row),
    .lane_wdata      (cs_lane_wdata),
    .solver_req      (cs_solver_req),
    .solver_antenna  (cs_solver_antenna),
    .solver_bank     (cs_solver_bank),
    .solver_row      (cs_solver_row),
    .solver_rdata    (cs_solver_rdata),
    .handoff_req     (cs_handoff_req),
    .handoff_antenna (cs_handoff_antenna),
    .handoff_bank    (cs_handoff_bank),
    .handoff_row     (cs_handoff_row),
    .handoff_rdata   (cs_handoff_rdata)
  );

  pwe_solver u_solver (
    .clk          (clk_replay),
    .rst_n        (rst_core_sync_n),
    .cfg          (cfg_shadow),
    .start        (solver_start),
    .lane_freq_re (lane_freq_re),
    .lane_freq_im (lane_freq_im),
    .cs_req       (cs_solver_req),
    .cs_antenna   (cs_solver_antenna),
    .cs_bank      (cs_solver_bank),
    .cs_row       (cs_solver_row),
    .cs_rdata     (cs_solver_rdata),
    .done         (solver_done),
    .delay        (solver_delay),
    .shift        (solver_shift),
    .dinc         (solver_dinc),
    .saturated    (solver_saturated)
  );

  // -------------------------------------------------------------------------
  // Hand-off
  // -------------------------------------------------------------------------

  logic ho_valid_reg;

  pwe_handoff u_handoff (
    .clk           (clk_replay),
    .rst_n         (rst_core_sync_n),
    .cfg           (cfg_shadow),
    .start         (handoff_start),
    .hdr_delay     (solver_delay),
    .hdr_shift     (solver_shift),
    .hdr_dinc      (solver_dinc),
    .hdr_saturated (solver_saturated),
    .cs_req        (cs_handoff_req),
    .cs_antenna    (cs_handoff_antenna),
    .cs_bank       (cs_handoff_bank),
    .cs_row        (cs_handoff_row),
    .cs_rdata      (cs_handoff_rdata),
    .busy          (handoff_busy),
    .ev_done       (ev_done),
    .count         (handoff_count),
    .clk_dmd       (clk_dmd_tree),
    .rst_dmd_n     (rst_dmd_sync_n),
    .core_ready    (core_ready),
    .scan_mode     (scan_mode),
    .ho_data       (ho_data),
    .ho_valid      (ho_valid_reg),
    .ho_first      (ho_first),
    .ho_last       (ho_last),
    .ho_ready      (ho_ready)
  );

  // The demodulator reset takes ho_valid low at once through the port pin, and keeps it low through the
  // port's own reset synchronizer until the clk_dmd logic has left reset, whatever the pulse length. The
  // output register's own clear comes later, through the clk_dmd reset tree.
  assign ho_valid = ho_valid_reg & rst_dmd_n & rst_dmd_port_n;

  // -------------------------------------------------------------------------
  // Events and scan
  // -------------------------------------------------------------------------

  assign event_strobe = {ev_captured, ev_saturated, ev_bad_config, ev_rx_reset,
                         ev_early_last, ev_arm_busy, ev_done};

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
