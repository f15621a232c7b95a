// ===========================================================================
// pwe_fft.sv : 1024-point radix-2^2 single-path delay feedback FFT
// ===========================================================================

module pwe_fft
  import pwe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // one frame sample or one drain cycle per advance
  input  logic                  in_advance,
  input  logic                  in_start,
  input  frame_tag_t            in_tag,
  input  logic signed [15:0]    in_re,
  input  logic signed [15:0]    in_im,

  // outputs in bit-reversed order, one per advance after a fixed latency
  output logic                  out_valid,
  output logic [9:0]            out_index,
  output frame_tag_t            out_tag,
  output logic signed [Y_W-1:0] out_re,
  output logic signed [Y_W-1:0] out_im
);
endmodule
