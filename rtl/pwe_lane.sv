// ===========================================================================
// pwe_lane.sv : replay lane of rotator, FFT and estimator
// ===========================================================================

module pwe_lane
  import pwe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  pwe_config_t              cfg,

  // samples
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_window,
  input  logic                     in_flush,
  input  logic [31:0]              in_data,
  input  logic [31:0]              in_phase,
  input  logic [31:0]              in_inc,
  input  frame_tag_t               in_tag,
  input  logic                     clear_sums,

  // QPSK reference lookup
  output logic [1:0]               ref_symbol,
  output logic [9:0]               ref_tone,
  input  logic [1:0]               ref_bits,

  // channel store port, read data two cycles after the request
  output logic                     cs_req,
  output logic                     cs_we,
  output logic [1:0]               cs_antenna,
  output logic [1:0]               cs_bank,
  output logic [7:0]               cs_row,
  output logic [63:0]              cs_wdata,
  input  logic [63:0]              cs_rdata,

  // pass-1 frequency sum
  output logic signed [SUM_W-1:0]  freq_re,
  output logic signed [SUM_W-1:0]  freq_im,

  output logic                     idle
);
endmodule
