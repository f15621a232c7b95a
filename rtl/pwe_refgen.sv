// ===========================================================================
// pwe_refgen.sv : QPSK reference tables from the Gold sequence
// ===========================================================================

module pwe_refgen
  import pwe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // fill request, one cycle
  input  logic                     fill_start,
  input  logic                     fill_table,
  input  logic [30:0]              fill_seed,

  // lookup
  input  logic [LANES-1:0][1:0]    ref_symbol,
  input  logic [LANES-1:0][9:0]    ref_tone,
  output logic [LANES-1:0][1:0]    ref_bits
);

  // ---------------------------------------------------------------------------
  // Sequence state after the 1,600-step offset
  // ---------------------------------------------------------------------------

  localparam int STEP    = 8;
  localparam int BITS    = 2 * TONES;
  localparam int WORDS   = BITS / STEP;

  // bit i of the x1 start state holds x1(1600 + i)
  localparam logic [30:0] X1_START = 31'h5e485840;

  // row i gives x2(1600 + i) as a sum of seed bits
  function automatic logic [30:0] x2_advance(int row);
    case (row)
      0  : return 31'h0099110e;
      1  : return 31'h0132221c;
      2  : return 31'h02644438;
      3  : return 31'h04c88870;
      4  : return 31'h099110e0;
      5  : return 31'h132221c0;
      6  : return 31'h26444380;
      7  : return 31'h4c888700;
      8  : return 31'h19110e0f;
      9  : return 31'h32221c1e;
      10 : return 31'h6444383c;
      11 : return 31'h48887077;
      12 : return 31'h1110e0e1;
      13 : return 31'h2221c1c2;
      14 : return 31'h44438384;
      15 : return 31'h08870707;
      16 : return 31'h110e0e0e;
      17 : return 31'h221c1c1c;
      18 : return 31'h44383838;
      19 : return 31'h0870707f;
      20 : return 31'h10e0e0fe;
      21 : return 31'h21c1c1fc;
      22 : return 31'h438383f8;
      23 : return 31'h070707ff;
      24 : return 31'h0e0e0ffe;
      25 : return 31'h1c1c1ffc;
      26 : return 31'h38383ff8;
      27 : return 31'h70707ff0;
      28 : return 31'h60e0ffef;
      29 : return 31'h41c1ffd1;
      30 : return 31'h0383ffad;
      default : return '0;
    endcase
  endfunction

  logic [30:0] x2_start;

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2_start[i] = ^(x2_advance(i) & fill_seed);
    end
  end

  // ---------------------------------------------------------------------------
  // Generator, eight bits a cycle
  // ---------------------------------------------------------------------------

  logic              filling;
  logic [7:0]        fill_count;
  logic              table_select;
  logic [30:0]       x1;
  logic [30:0]       x2;
  logic [30:0]       x1_next;
  logic [30:0]       x2_next;
  logic [STEP-1:0]   chips;

  always_comb begin
    x1_next = x1 >> STEP;
    x2_next = x2 >> STEP;
    for (int i = 0; i < STEP; i++) begin
      x1_next[31-STEP+i] = x1[i+3] ^ x1[i];
      x2_next[31-STEP+i] = x2[i+3] ^ x2[i+2] ^ x2[i+1] ^ x2[i];
      chips[i]           = x1[i] ^ x2[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling      <= 1'b0;
      fill_count   <= '0;
      table_select <= 1'b0;
    end else if (fill_start) begin
      filling      <= 1'b1;
      fill_count   <= '0;
      table_select <= fill_table;
    end else if (filling) begin
      filling      <= (fill_count != 8'(WORDS - 1));
      fill_count   <= fill_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (filling) begin
      x1 <= x1_next;
      x2 <= x2_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Tables, ping-pong by symbol parity
  // ---------------------------------------------------------------------------

  // Each table is a shift register: after WORDS shifts bit n holds c(n).
  logic [1:0][BITS-1:0] tables;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (filling && table_select == 1'(t)) begin
        tables[t] <= {chips, tables[t][BITS-1:STEP]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  // Tones past 611 read zero, so that every index gives a defined result.
  for (genvar l = 0; l < LANES; l++) begin : g_lookup
    logic [1023:0][1:0] pairs;

    always_comb begin
      pairs            = '0;
      pairs[TONES-1:0] = tables[ref_symbol[l][0]];
    end

    always_ff @(posedge clk) begin
      ref_bits[l] <= pairs[ref_tone[l]];
    end
  end

endmodule
