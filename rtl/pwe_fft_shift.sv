// ===========================================================================
// pwe_fft_shift.sv : short FFT delay line in flip-flops
// ===========================================================================

module pwe_fft_shift #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 19
) (
  input  logic                    clk,
  input  logic                    advance,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  logic signed [WIDTH-1:0] line_re [DEPTH];
  logic signed [WIDTH-1:0] line_im [DEPTH];

  always_ff @(posedge clk) begin
    if (advance) begin
      line_re[0] <= in_re;
      line_im[0] <= in_im;
      for (int i = 1; i < DEPTH; i++) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
    end
  end

  assign out_re = line_re[DEPTH-1];
  assign out_im = line_im[DEPTH-1];

endmodule
