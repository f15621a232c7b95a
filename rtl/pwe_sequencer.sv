// ===========================================================================
// pwe_sequencer.sv : shadow configuration, jobs, passes, reference table
// ===========================================================================

module pwe_sequencer
  import pwe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // arming
  input  pwe_config_t              cfg_live,
  input  logic                     arm_event,
  input  logic                     capture_armed,
  output logic                     arm_accept,
  output pwe_config_t              cfg,

  // capture
  input  logic                     start_replay,
  input  logic [SLOT_W-1:0]        last_slot,

  // ring read
  output logic                     ring_rd_en,
  output logic [SLOT_W-1:0]        ring_rd_slot,
  input  logic [127:0]             ring_rd_data,

  // lane sample streams
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES-1:0]         lane_first,
  output logic [LANES-1:0]         lane_window,
  output logic [LANES-1:0]         lane_flush,
  output logic [LANES-1:0][31:0]   lane_data,
  output logic [31:0]              lane_phase,
  output logic [31:0]              lane_inc,
  output frame_tag_t [LANES-1:0]   lane_tag,
  output logic                     lane_clear_sums,
  input  logic [LANES-1:0]         lane_idle,

  // QPSK reference lookup, one cycle
  input  logic [LANES-1:0][1:0]    ref_symbol,
  input  logic [LANES-1:0][9:0]    ref_tone,
  output logic [LANES-1:0][1:0]    ref_bits,

  // solver
  output logic                     solver_start,
  input  logic                     solver_done,
  input  logic signed [15:0]       solver_shift,
  input  logic signed [31:0]       solver_dinc,
  input  logic                     solver_saturated,

  // hand-off
  output logic                     handoff_start,
  input  logic                     handoff_busy,

  // status and event strobes
  output logic                     replay_active,
  output logic                     replay_busy,
  output logic                     ev_arm_busy,
  output logic                     ev_bad_config,
  output logic                     ev_saturated
);
endmodule
