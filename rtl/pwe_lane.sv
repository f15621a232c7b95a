// ===========================================================================
// pwe_lane.sv : replay lane of rotator, FFT and estimator
// ===========================================================================

module pwe_lane
  import pwe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,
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

  // channel store read, data two cycles after the request
  output logic                     cs_rd_req,
  output logic [1:0]               cs_rd_antenna,
  output logic [1:0]               cs_rd_bank,
  output logic [7:0]               cs_rd_row,
  input  logic [63:0]              cs_rdata,

  // channel store write, four cycles after the read of the same tone
  output logic                     cs_wr_req,
  output logic [1:0]               cs_wr_antenna,
  output logic [1:0]               cs_wr_bank,
  output logic [7:0]               cs_wr_row,
  output logic [63:0]              cs_wdata,

  // pass-1 frequency sum
  output logic signed [SUM_W-1:0]  freq_re,
  output logic signed [SUM_W-1:0]  freq_im,

  output logic                     idle
);

  // -------------------------------------------------------------------------
  // Job tag and window start
  // -------------------------------------------------------------------------

  frame_tag_t job_tag;
  logic       window_seen;
  logic       window_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_tag     <= '0;
      window_seen <= 1'b0;
    end else begin
      if (in_valid && in_first) begin
        job_tag <= in_tag;
      end
      window_seen <= in_valid && in_window;
    end
  end

  assign window_start = in_valid && in_window && !window_seen;

  // -------------------------------------------------------------------------
  // Rotator
  // -------------------------------------------------------------------------

  logic               rotated_valid;
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;
  logic               rotated_window;
  logic               rotated_start;
  logic               rotated_flush;

  // the flush travels beside the samples, so it never overtakes the last window
  pwe_rotator #(
    .SIDE_W (3)
  ) u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_phase  (in_phase),
    .in_inc    (in_inc),
    .in_re     (in_data[15:0]),
    .in_im     (in_data[31:16]),
    .in_side   ({in_flush, window_start, in_window}),
    .out_valid (rotated_valid),
    .out_re    (rotated_re),
    .out_im    (rotated_im),
    .out_side  ({rotated_flush, rotated_start, rotated_window})
  );

  // -------------------------------------------------------------------------
  // FFT
  // -------------------------------------------------------------------------

  logic               flush_seen;
  logic               fft_advance;
  logic               fft_start;
  logic               fft_sample;
  frame_tag_t         fft_tag;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= rotated_flush;
    end
  end

  assign fft_sample  = rotated_valid && rotated_window;
  assign fft_advance = fft_sample || rotated_flush;
  assign fft_start   = (fft_sample && rotated_start) || (rotated_flush && !flush_seen);
  assign fft_tag     = fft_sample ? job_tag : '0;
  assign fft_re      = fft_sample ? rotated_re : 16'sd0;
  assign fft_im      = fft_sample ? rotated_im : 16'sd0;

  logic                  spectrum_valid;
  logic [9:0]            spectrum_index;
  frame_tag_t            spectrum_tag;
  logic signed [Y_W-1:0] spectrum_re;
  logic signed [Y_W-1:0] spectrum_im;

  pwe_fft u_fft (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .in_advance (fft_advance),
    .in_start   (fft_start),
    .in_tag     (fft_tag),
    .in_re      (fft_re),
    .in_im      (fft_im),
    .out_valid  (spectrum_valid),
    .out_index  (spectrum_index),
    .out_tag    (spectrum_tag),
    .out_re     (spectrum_re),
    .out_im     (spectrum_im)
  );

  // -------------------------------------------------------------------------
  // Estimator
  // -------------------------------------------------------------------------

  logic frame_done;

  pwe_estimator u_estimator (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg        (cfg),
    .clear_sums (clear_sums),
    .in_valid   (spectrum_valid),
    .in_index   (spectrum_index),
    .in_tag     (spectrum_tag),
    .in_re      (spectrum_re),
    .in_im      (spectrum_im),
    .ref_symbol (ref_symbol),
    .ref_tone   (ref_tone),
    .ref_bits   (ref_bits),
    .rd_req     (cs_rd_req),
    .rd_antenna (cs_rd_antenna),
    .rd_bank    (cs_rd_bank),
    .rd_row     (cs_rd_row),
    .rd_data    (cs_rdata),
    .wr_req     (cs_wr_req),
    .wr_antenna (cs_wr_antenna),
    .wr_bank    (cs_wr_bank),
    .wr_row     (cs_wr_row),
    .wr_data    (cs_wdata),
    .freq_re    (freq_re),
    .freq_im    (freq_im),
    .frame_done (frame_done)
  );

  // -------------------------------------------------------------------------
  // Real frames in flight
  // -------------------------------------------------------------------------

  logic [2:0] frames;
  logic       frame_in;

  assign frame_in = fft_advance && fft_start && fft_tag.real_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (frame_in && !frame_done) begin
      frames <= frames + 3'd1;
    end else if (frame_done && !frame_in) begin
      frames <= frames - 3'd1;
    end
  end

  assign idle = frames == 3'd0;

endmodule
