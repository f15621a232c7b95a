// ===========================================================================
// pwe_lane_multiply.sv : 16 by 16 signed product in carry-save form
// ===========================================================================

module pwe_lane_multiply #(
  parameter int W = 32
)
(
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,

  // a * b = sum + carry, modulo 2^W
  output logic [W-1:0]       sum,
  output logic [W-1:0]       carry
);

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] x, input logic [W-1:0] y,
                                               input logic [W-1:0] z);
    logic [W-1:0] bits;
    logic [W-1:0] majority;
    bits     = x ^ y ^ z;
    majority = (x & y) | (x & z) | (y & z);
    return {majority << 1, bits};
  endfunction

  // -------------------------------------------------------------------------
  // Radix-4 Booth rows
  // -------------------------------------------------------------------------

  logic [8:0][W-1:0] rows;
  logic [W-1:0]      negations;

  always_comb begin
    negations = '0;
    for (int j = 0; j < 8; j++) begin
      logic [2:0]       group;
      logic             negative;
      logic signed [16:0] multiple;
      logic [W-1:0]     extended;
      group    = {b[2 * j + 1], b[2 * j], (j == 0) ? 1'b0 : b[2 * j - 1]};
      negative = group[2] && group[1:0] != 2'b11;
      case (group)
        3'b001,
        3'b010,
        3'b101,
        3'b110:  multiple = 17'(a);
        3'b011,
        3'b100:  multiple = 17'(a) <<< 1;
        default: multiple = '0;
      endcase
      extended         = W'(multiple);
      rows[j]          = (negative ? ~extended : extended) << (2 * j);
      negations[2 * j] = negative;
    end
    rows[8] = negations;
  end

  // -------------------------------------------------------------------------
  // Carry-save tree, nine rows to two
  // -------------------------------------------------------------------------

  logic [5:0][W-1:0] level1;
  logic [3:0][W-1:0] level2;
  logic [2:0][W-1:0] level3;

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2]              = level2[3];
  assign {carry, sum}           = compress(level3[0], level3[1], level3[2]);

endmodule
