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
endmodule
