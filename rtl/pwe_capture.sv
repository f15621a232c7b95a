// ===========================================================================
// pwe_capture.sv : sample register, crossing, arming and ring write
// ===========================================================================

module pwe_capture
  import pwe_pkg::*;
(
  // receive side
  input  logic              clk_rx,
  input  logic              rst_rx_n,
  input  logic [127:0]      rx_data,
  input  logic              rx_valid,
  input  logic              rx_last,

  // core side
  input  logic              clk_aon,
  input  logic              clk_ring,
  input  logic              rst_core_n,

  // arm command from the register block, one clk_cfg cycle
  input  logic              cmd_arm,
  output logic              arm_event,
  input  logic              arm_accept,

  // gate wake requests
  output logic              ring_wake,
  output logic              replay_wake,

  // ring write
  output logic              ring_wr_en,
  output logic [SLOT_W-1:0] ring_wr_slot,
  output logic [127:0]      ring_wr_data,

  // replay start
  output logic              start_replay,
  output logic [SLOT_W-1:0] last_slot,

  // status and event strobes
  output logic              armed,
  output logic              ev_captured,
  output logic              ev_early_last,
  output logic              ev_rx_reset
);
endmodule
