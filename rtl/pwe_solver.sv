// ===========================================================================
// pwe_solver.sv : timing and frequency from pass-1 products
// ===========================================================================

module pwe_solver
  import pwe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  pwe_config_t                        cfg,

  input  logic                               start,
  input  logic signed [LANES-1:0][SUM_W-1:0] lane_freq_re,
  input  logic signed [LANES-1:0][SUM_W-1:0] lane_freq_im,

  // channel store read port, read data two cycles after the request
  output logic                               cs_req,
  output logic [1:0]                         cs_antenna,
  output logic [1:0]                         cs_bank,
  output logic [7:0]                         cs_row,
  input  logic [63:0]                        cs_rdata,

  // results, held until the next start
  output logic                               done,
  output logic signed [15:0]                 delay,
  output logic signed [15:0]                 shift,
  output logic signed [31:0]                 dinc,
  output logic                               saturated
);
endmodule
