// ===========================================================================
// pwe_fft.sv : 1024-point radix-2^2 single-path delay feedback FFT
// ===========================================================================

module pwe_fft
  import pwe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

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

  // advances from the input register to stage k: delay lines of 3/4 of the
  // stage size, two butterfly registers and three twiddle registers
  function automatic int stage_offset(input int k);
    int offset;
    offset = 0;
    for (int i = 0; i < k; i++) begin
      offset += 3 * (FFT_N >> (2 * i)) / 4 + 5;
    end
    return offset;
  endfunction

  // from the advance of in_start to the advance that loads output 0
  localparam int LATENCY = stage_offset(4) + 3 + 2;

  // ------------------------------------------------------------------------
  // Input capture
  // ------------------------------------------------------------------------

  // Every input is registered before use, so the advance that enables
  // several thousand registers starts from a flip-flop. The FFT runs one
  // cycle behind its ports, which costs no advance.
  logic               advance;
  logic               start;
  frame_tag_t         start_tag;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      start   <= 1'b0;
    end else begin
      advance <= in_advance;
      start   <= in_advance && in_start;
    end
  end

  always_ff @(posedge clk) begin
    start_tag <= in_tag;
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // ------------------------------------------------------------------------
  // Input register and frame index
  // ------------------------------------------------------------------------

  logic [9:0]         index;
  logic [9:0]         index_next;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  assign index_next = start ? 10'd0 : index + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (advance) begin
      index <= index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x_re <= sample_re;
      x_im <= sample_im;
    end
  end

  // ------------------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------------------

  logic signed [16:0] stage0_re;
  logic signed [16:0] stage0_im;
  logic signed [17:0] stage1_re;
  logic signed [17:0] stage1_im;
  logic signed [18:0] stage2_re;
  logic signed [18:0] stage2_im;
  logic signed [19:0] stage3_re;
  logic signed [19:0] stage3_im;

  pwe_fft_stage #(
    .K      (0),
    .OFFSET (stage_offset(0))
  ) u_stage0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .advance    (advance),
    .index_next (index_next),
    .in_re      (x_re),
    .in_im      (x_im),
    .out_re     (stage0_re),
    .out_im     (stage0_im)
  );

  pwe_fft_stage #(
    .K      (1),
    .OFFSET (stage_offset(1))
  ) u_stage1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .advance    (advance),
    .index_next (index_next),
    .in_re      (stage0_re),
    .in_im      (stage0_im),
    .out_re     (stage1_re),
    .out_im     (stage1_im)
  );

  pwe_fft_stage #(
    .K      (2),
    .OFFSET (stage_offset(2))
  ) u_stage2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .advance    (advance),
    .index_next (index_next),
    .in_re      (stage1_re),
    .in_im      (stage1_im),
    .out_re     (stage2_re),
    .out_im     (stage2_im)
  );

  pwe_fft_stage #(
    .K      (3),
    .OFFSET (stage_offset(3))
  ) u_stage3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .advance    (advance),
    .index_next (index_next),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .out_re     (stage3_re),
    .out_im     (stage3_im)
  );

  pwe_fft_stage #(
    .K      (4),
    .OFFSET (stage_offset(4))
  ) u_stage4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .advance    (advance),
    .index_next (index_next),
    .in_re      (stage3_re),
    .in_im      (stage3_im),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  // ------------------------------------------------------------------------
  // Frame tracking
  // ------------------------------------------------------------------------

  // Frame starts wait in a two-entry queue until their first output. A third
  // start can only follow a non-real frame cut short, so it replaces the
  // younger entry and the older one keeps its place.
  logic [1:0]       pending;
  logic [10:0]      countdown [2];
  frame_tag_t       pending_tag [2];
  logic             fire;
  frame_tag_t       fire_tag;
  logic [1:0]       kept;
  logic [10:0]      kept_count [2];
  frame_tag_t       kept_tag [2];

  assign fire     = pending[0] && countdown[0] == '0;
  assign fire_tag = pending_tag[0];

  always_comb begin
    if (fire) begin
      kept          = {1'b0, pending[1]};
      kept_count[0] = countdown[1] - 1'b1;
      kept_tag[0]   = pending_tag[1];
    end else begin
      kept          = pending;
      kept_count[0] = countdown[0] - 1'b1;
      kept_tag[0]   = pending_tag[0];
    end
    kept_count[1] = countdown[1] - 1'b1;
    kept_tag[1]   = pending_tag[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      countdown[0]   <= '0;
      countdown[1]   <= '0;
      pending_tag[0] <= '0;
      pending_tag[1] <= '0;
    end else if (advance) begin
      pending        <= kept;
      countdown[0]   <= kept_count[0];
      countdown[1]   <= kept_count[1];
      pending_tag[0] <= kept_tag[0];
      pending_tag[1] <= kept_tag[1];
      if (start && !kept[0]) begin
        pending[0]     <= 1'b1;
        countdown[0]   <= 11'(LATENCY - 1);
        pending_tag[0] <= start_tag;
      end else if (start) begin
        pending[1]     <= 1'b1;
        countdown[1]   <= 11'(LATENCY - 1);
        pending_tag[1] <= start_tag;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output numbering
  // ------------------------------------------------------------------------

  logic out_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_live  <= 1'b0;
      out_index <= '0;
      out_tag   <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (advance) begin
        if (fire) begin
          out_live  <= 1'b1;
          out_index <= '0;
          out_tag   <= fire_tag;
          out_valid <= fire_tag.real_frame;
        end else if (out_live && out_index != 10'd1023) begin
          out_index <= out_index + 10'd1;
          out_valid <= out_tag.real_frame;
        end else begin
          out_live  <= 1'b0;
        end
      end
    end
  end

endmodule
