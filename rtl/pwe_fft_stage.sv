// ===========================================================================
// pwe_fft_stage.sv : radix-2^2 FFT stage with twiddle multiplier
// ===========================================================================

module pwe_fft_stage #(
  parameter int  K      = 0,
  parameter int  OFFSET = 0,
  localparam int IN_W   = 16 + K,
  localparam int OUT_W  = (K == 4) ? IN_W + 2 : IN_W + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    advance,
  input  logic [9:0]              index_next,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int SIZE    = 1024 >> (2 * K);
  localparam int HALF    = SIZE / 2;
  localparam int QUARTER = SIZE / 4;
  localparam int INDEX_W = 10 - 2 * K;

  // advances from the FFT input register to each point of the stage
  localparam int FIRST_OFFSET   = OFFSET;
  localparam int SECOND_OFFSET  = FIRST_OFFSET + 1 + HALF;
  localparam int PRODUCT_OFFSET = SECOND_OFFSET + 1 + QUARTER;

  // ------------------------------------------------------------------------
  // Local indices
  // ------------------------------------------------------------------------

  logic [INDEX_W-1:0] first_index;
  logic [INDEX_W-1:0] second_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_index  <= '0;
      second_index <= '0;
    end else if (advance) begin
      first_index  <= INDEX_W'(index_next - 10'(FIRST_OFFSET));
      second_index <= INDEX_W'(index_next - 10'(SECOND_OFFSET));
    end
  end

  // ------------------------------------------------------------------------
  // BF2I
  // ------------------------------------------------------------------------

  logic                   first_butterfly;
  logic signed [IN_W:0]   line1_in_re;
  logic signed [IN_W:0]   line1_in_im;
  logic signed [IN_W:0]   line1_out_re;
  logic signed [IN_W:0]   line1_out_im;
  logic signed [IN_W:0]   first_re;
  logic signed [IN_W:0]   first_im;

  assign first_butterfly = first_index[INDEX_W-1];

  assign line1_in_re = first_butterfly ? line1_out_re - in_re : (IN_W+1)'(in_re);
  assign line1_in_im = first_butterfly ? line1_out_im - in_im : (IN_W+1)'(in_im);

  always_ff @(posedge clk) begin
    if (advance) begin
      first_re <= first_butterfly ? line1_out_re + in_re : line1_out_re;
      first_im <= first_butterfly ? line1_out_im + in_im : line1_out_im;
    end
  end

  // ------------------------------------------------------------------------
  // BF2II
  // ------------------------------------------------------------------------

  // The -j of the last quarter swaps the operand halves and turns the
  // imaginary sum into a difference, so no separate negation is needed.
  logic                   second_butterfly;
  logic                   rotate;
  logic signed [IN_W:0]   operand_re;
  logic signed [IN_W:0]   operand_im;
  logic signed [IN_W+1:0] sum_re;
  logic signed [IN_W+1:0] sum_im;
  logic signed [IN_W+1:0] diff_re;
  logic signed [IN_W+1:0] diff_im;
  logic signed [IN_W+1:0] line2_in_re;
  logic signed [IN_W+1:0] line2_in_im;
  logic signed [IN_W+1:0] line2_out_re;
  logic signed [IN_W+1:0] line2_out_im;
  logic signed [IN_W+1:0] second_re;
  logic signed [IN_W+1:0] second_im;

  assign second_butterfly = second_index[INDEX_W-2];
  assign rotate           = second_index[INDEX_W-1] & second_index[INDEX_W-2];

  assign operand_re = rotate ? first_im : first_re;
  assign operand_im = rotate ? first_re : first_im;

  assign sum_re  = line2_out_re + operand_re;
  assign sum_im  = line2_out_im + operand_im;
  assign diff_re = line2_out_re - operand_re;
  assign diff_im = line2_out_im - operand_im;

  always_comb begin
    if (!second_butterfly) begin
      line2_in_re = (IN_W+2)'(first_re);
      line2_in_im = (IN_W+2)'(first_im);
    end else begin
      line2_in_re = diff_re;
      line2_in_im = rotate ? sum_im : diff_im;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      second_re <= second_butterfly ? sum_re : line2_out_re;
      second_im <= second_butterfly ? (rotate ? diff_im : sum_im) : line2_out_im;
    end
  end

  // ------------------------------------------------------------------------
  // Delay lines
  // ------------------------------------------------------------------------

  if (HALF >= 64) begin : g_line1_rf
    pwe_fft_delay #(
      .DEPTH (HALF),
      .WORDS ((HALF >= 128) ? 128 : 64),
      .WIDTH (IN_W + 1)
    ) u_line1 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .advance   (advance),
      .in_re   (line1_in_re),
      .in_im   (line1_in_im),
      .out_re  (line1_out_re),
      .out_im  (line1_out_im)
    );
  end else begin : g_line1_ff
    pwe_fft_shift #(
      .DEPTH (HALF),
      .WIDTH (IN_W + 1)
    ) u_line1 (
      .clk     (clk),
      .advance (advance),
      .in_re   (line1_in_re),
      .in_im   (line1_in_im),
      .out_re  (line1_out_re),
      .out_im  (line1_out_im)
    );
  end

  if (QUARTER >= 64) begin : g_line2_rf
    pwe_fft_delay #(
      .DEPTH (QUARTER),
      .WORDS ((QUARTER >= 128) ? 128 : 64),
      .WIDTH (IN_W + 2)
    ) u_line2 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .advance   (advance),
      .in_re   (line2_in_re),
      .in_im   (line2_in_im),
      .out_re  (line2_out_re),
      .out_im  (line2_out_im)
    );
  end else begin : g_line2_ff
    pwe_fft_shift #(
      .DEPTH (QUARTER),
      .WIDTH (IN_W + 2)
    ) u_line2 (
      .clk     (clk),
      .advance (advance),
      .in_re   (line2_in_re),
      .in_im   (line2_in_im),
      .out_re  (line2_out_re),
      .out_im  (line2_out_im)
    );
  end

  // ------------------------------------------------------------------------
  // Twiddle multiplier
  // ------------------------------------------------------------------------

  // The products are registered in carry-save form, and the wide sum with
  // its rounding carry follows in the next stage. The imaginary part takes
  // -sin from the table, so both sums only add.
  if (K < 4) begin : g_twiddle
    localparam int ACC_W   = IN_W + 19;
    localparam int ROUND_W = IN_W + 4;

    localparam logic signed [ROUND_W-1:0] MAX = ROUND_W'((1 << IN_W) - 1);
    localparam logic signed [ROUND_W-1:0] MIN = -ROUND_W'(1 << IN_W);

    logic [31:0]               cos_digits;
    logic [31:0]               sin_digits;
    logic [31:0]               minus_sin_digits;
    logic [ACC_W-1:0]          part_sum [4];
    logic [ACC_W-1:0]          part_carry [4];
    logic [ACC_W-1:0]          prod_sum [4];
    logic [ACC_W-1:0]          prod_carry [4];
    logic [ACC_W-1:0]          acc_re;
    logic [ACC_W-1:0]          acc_im;
    logic signed [ROUND_W-1:0] round_re;
    logic signed [ROUND_W-1:0] round_im;

    pwe_fft_twiddle #(
      .K      (K),
      .OFFSET (PRODUCT_OFFSET)
    ) u_twiddle (
      .clk              (clk),
      .rst_n            (rst_n),
      .advance          (advance),
      .index_next       (index_next),
      .cos_digits       (cos_digits),
      .sin_digits       (sin_digits),
      .minus_sin_digits (minus_sin_digits)
    );

    // products re cos, im sin, im cos, re (-sin)
    pwe_fft_mult #(
      .X_W (IN_W + 2),
      .P_W (ACC_W)
    ) u_mult_rc (
      .x        (second_re),
      .digits   (cos_digits),
      .sum      (part_sum[0]),
      .carry    (part_carry[0])
    );

    pwe_fft_mult #(
      .X_W (IN_W + 2),
      .P_W (ACC_W)
    ) u_mult_is (
      .x        (second_im),
      .digits   (sin_digits),
      .sum      (part_sum[1]),
      .carry    (part_carry[1])
    );

    pwe_fft_mult #(
      .X_W (IN_W + 2),
      .P_W (ACC_W)
    ) u_mult_ic (
      .x        (second_im),
      .digits   (cos_digits),
      .sum      (part_sum[2]),
      .carry    (part_carry[2])
    );

    pwe_fft_mult #(
      .X_W (IN_W + 2),
      .P_W (ACC_W)
    ) u_mult_rs (
      .x        (second_re),
      .digits   (minus_sin_digits),
      .sum      (part_sum[3]),
      .carry    (part_carry[3])
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        for (int i = 0; i < 4; i++) begin
          prod_sum[i]   <= part_sum[i];
          prod_carry[i] <= part_carry[i];
        end
      end
    end

    // sums rounded by 2^15, exact modulo 2^ACC_W
    assign acc_re = prod_sum[0] + prod_carry[0] + prod_sum[1] + prod_carry[1] + ACC_W'(16384);
    assign acc_im = prod_sum[2] + prod_carry[2] + prod_sum[3] + prod_carry[3] + ACC_W'(16384);

    always_ff @(posedge clk) begin
      if (advance) begin
        round_re <= signed'(acc_re[ACC_W-1:15]);
        round_im <= signed'(acc_im[ACC_W-1:15]);
      end
    end

    // saturation
    always_ff @(posedge clk) begin
      if (advance) begin
        if (round_re > MAX) begin
          out_re <= OUT_W'(MAX);
        end else if (round_re < MIN) begin
          out_re <= OUT_W'(MIN);
        end else begin
          out_re <= OUT_W'(round_re);
        end
        if (round_im > MAX) begin
          out_im <= OUT_W'(MAX);
        end else if (round_im < MIN) begin
          out_im <= OUT_W'(MIN);
        end else begin
          out_im <= OUT_W'(round_im);
        end
      end
    end
  end else begin : g_last
    assign out_re = second_re;
    assign out_im = second_im;
  end

endmodule
