// ===========================================================================
// pwe_handoff.sv : bank reader, packer, asynchronous FIFO and link
// ===========================================================================

module pwe_handoff
  import pwe_pkg::*;
(
  // core side
  input  logic               clk,
  input  logic               rst_n,
  input  pwe_config_t        cfg,
  input  logic               start,
  input  logic signed [15:0] hdr_delay,
  input  logic signed [15:0] hdr_shift,
  input  logic signed [31:0] hdr_dinc,
  input  logic               hdr_saturated,

  // channel store read port, read data two cycles after the request
  output logic               cs_req,
  output logic [1:0]         cs_antenna,
  output logic [1:0]         cs_bank,
  output logic [7:0]         cs_row,
  input  logic [63:0]        cs_rdata,

  output logic               busy,
  output logic               ev_done,
  output logic [15:0]        count,

  // demodulator side
  input  logic               clk_dmd,
  input  logic               rst_dmd_n,
  output logic [127:0]       ho_data,
  output logic               ho_valid,
  output logic               ho_first,
  output logic               ho_last,
  input  logic               ho_ready
);
endmodule
