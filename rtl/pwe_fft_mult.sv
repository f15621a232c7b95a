// ===========================================================================
// pwe_fft_mult.sv : Booth product in carry-save form
// ===========================================================================

module pwe_fft_mult #(
  parameter int X_W = 18,
  parameter int P_W = 35
) (
  input  logic signed [X_W-1:0] x,
  input  logic [31:0]           digits,
  output logic [P_W-1:0]        sum,
  output logic [P_W-1:0]        carry
);

  // sum + carry equals the product modulo 2^P_W
  function automatic logic [2*P_W-1:0] compress(input logic [P_W-1:0] a,
                                                input logic [P_W-1:0] b,
                                                input logic [P_W-1:0] c);
    logic [P_W-1:0] s;
    logic [P_W-1:0] m;
    s = a ^ b ^ c;
    m = (a & b) | (a & c) | (b & c);
    return {m << 1, s};
  endfunction

  // ------------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------------

  // A negative digit inverts its row, and the missing one goes into a
  // ninth row at the digit's place.
  logic [7:0]     plus_single;
  logic [7:0]     minus_single;
  logic [7:0]     plus_double;
  logic [7:0]     minus_double;
  logic [P_W-1:0] rows [9];
  logic [P_W-1:0] single_x;
  logic [P_W-1:0] double_x;

  assign {plus_single, minus_single, plus_double, minus_double} = digits;

  assign single_x = P_W'(x);
  assign double_x = P_W'(x) << 1;

  always_comb begin
    rows[8] = '0;
    for (int j = 0; j < 8; j++) begin
      rows[j] = (({P_W{plus_single[j]}} & single_x) | ({P_W{minus_single[j]}} & ~single_x)
              | ({P_W{plus_double[j]}} & double_x) | ({P_W{minus_double[j]}} & ~double_x)) << (2 * j);
      rows[8][2*j] = minus_single[j] | minus_double[j];
    end
  end

  // ------------------------------------------------------------------------
  // Carry-save tree, nine rows to two
  // ------------------------------------------------------------------------

  logic [2*P_W-1:0] level1 [3];
  logic [2*P_W-1:0] level2 [2];
  logic [2*P_W-1:0] level3;
  logic [2*P_W-1:0] level4;

  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level1[2] = compress(rows[6], rows[7], rows[8]);

  assign level2[0] = compress(level1[0][P_W-1:0], level1[0][2*P_W-1:P_W], level1[1][P_W-1:0]);
  assign level2[1] = compress(level1[1][2*P_W-1:P_W], level1[2][P_W-1:0], level1[2][2*P_W-1:P_W]);

  assign level3 = compress(level2[0][P_W-1:0], level2[0][2*P_W-1:P_W], level2[1][P_W-1:0]);
  assign level4 = compress(level3[P_W-1:0], level3[2*P_W-1:P_W], level2[1][2*P_W-1:P_W]);

  assign sum   = level4[P_W-1:0];
  assign carry = level4[2*P_W-1:P_W];

endmodule
