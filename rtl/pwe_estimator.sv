// ===========================================================================
// pwe_estimator.sv : per-tone products, frequency sum and filter
// ===========================================================================

module pwe_estimator
  import pwe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  pwe_config_t              cfg,
  input  logic                     clear_sums,

  // FFT outputs
  input  logic                     in_valid,
  input  logic [9:0]               in_index,
  input  frame_tag_t               in_tag,
  input  logic signed [Y_W-1:0]    in_re,
  input  logic signed [Y_W-1:0]    in_im,

  // QPSK reference lookup
  output logic [1:0]               ref_symbol,
  output logic [9:0]               ref_tone,
  input  logic [1:0]               ref_bits,

  // channel store read, data two cycles after the request
  output logic                     rd_req,
  output logic [1:0]               rd_antenna,
  output logic [1:0]               rd_bank,
  output logic [7:0]               rd_row,
  input  logic [63:0]              rd_data,

  // channel store write, four cycles after the read of the same tone
  output logic                     wr_req,
  output logic [1:0]               wr_antenna,
  output logic [1:0]               wr_bank,
  output logic [7:0]               wr_row,
  output logic [63:0]              wr_data,

  // pass-1 frequency sum
  output logic signed [SUM_W-1:0]  freq_re,
  output logic signed [SUM_W-1:0]  freq_im,

  // last output of a frame has left
  output logic                     frame_done
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam logic [1:0] KIND_PSS  = 2'd1;
  localparam logic [1:0] KIND_SSS  = 2'd2;
  localparam logic [1:0] KIND_QPSK = 2'd3;

  localparam int          Z_W        = 23;
  localparam logic [7:0]  SPARE_ROWS = 8'd123;

  function automatic logic [126:0] m_sequence(input logic [6:0] start, input int tap);
    logic [126:0] x;
    x[6:0] = start;
    for (int i = 0; i < 120; i++) begin
      x[i + 7] = x[i + tap] ^ x[i];
    end
    return x;
  endfunction

  // Each table holds the sequence twice, so a sum of two indices below 127 needs no modulo. The last two of
  // the 256 entries that the 8-bit index can address continue the sequence, so no read returns x.
  localparam logic [126:0] PSS_X  = m_sequence(7'b1110110, 4);
  localparam logic [126:0] SSS_X0 = m_sequence(7'b0000001, 4);
  localparam logic [126:0] SSS_X1 = m_sequence(7'b0000001, 1);
  localparam logic [255:0] PSS_TABLE  = {PSS_X[1:0], PSS_X, PSS_X};
  localparam logic [255:0] SSS_TABLE0 = {SSS_X0[1:0], SSS_X0, SSS_X0};
  localparam logic [255:0] SSS_TABLE1 = {SSS_X1[1:0], SSS_X1, SSS_X1};

  // v div 3 for v below 2048
  function automatic logic [9:0] div3(input logic [9:0] v);
    logic [20:0] scaled;
    scaled = 21'(v) * 21'd683;
    return scaled[20:11];
  endfunction

  // residues modulo 3
  function automatic logic [1:0] add3(input logic [1:0] x, input logic [1:0] y);
    case ({x, y})
      4'b0000, 4'b0110, 4'b1001: return 2'd0;
      4'b0001, 4'b0100, 4'b1010: return 2'd1;
      default:                   return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] pair3(input logic [1:0] pair);
    return (pair == 2'd3) ? 2'd0 : pair;
  endfunction

  // 4^i is 1 modulo 3, so the residues of the bit pairs add up
  function automatic logic [1:0] mod3(input logic [9:0] v);
    logic [1:0] low;
    logic [1:0] high;
    low  = add3(pair3(v[1:0]), pair3(v[3:2]));
    high = add3(pair3(v[5:4]), pair3(v[7:6]));
    return add3(add3(low, high), pair3(v[9:8]));
  endfunction

  function automatic logic [9:0] bitrev10(input logic [9:0] v);
    logic [9:0] r;
    for (int i = 0; i < 10; i++) begin
      r[i] = v[9 - i];
    end
    return r;
  endfunction

  // sat16((h >>> 4) >>> shift)
  function automatic logic signed [15:0] operand(input logic signed [31:0] h, input logic [3:0] shift);
    logic signed [31:0] scaled;
    scaled = (h >>> 4) >>> shift;
    if (scaled > 32'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -32'sd32768) begin
      return -16'sh8000;
    end
    return scaled[15:0];
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y,
                                           input logic [31:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // -------------------------------------------------------------------------
  // Configuration copies
  // -------------------------------------------------------------------------

  // The configuration is constant through a replay, so it is copied and
  // decoded here, away from the shadow registers that both lanes load.
  logic [3:0][1:0] refmap_kind;
  logic [3:0][2:0] refmap_mask;
  logic [3:0][2:0] refmap_offset;
  logic [3:0]      prod_shift;
  logic [2:0]      mu;
  logic [9:0]      cell_id;
  logic [27:0]     refmap;

  assign refmap = cfg.refmap;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      refmap_kind[s]   <= refmap[7 * s +: 2];
      refmap_mask[s]   <= ~(3'b111 << refmap[7 * s + 2 +: 2]);
      refmap_offset[s] <= refmap[7 * s + 4 +: 3];
    end
    prod_shift <= cfg.prod_shift;
    mu         <= cfg.mu;
    cell_id    <= cfg.n_id;
  end

  // sequence offsets from the cell identity
  logic [9:0] cell_group;
  logic [1:0] cell_sector;
  logic [1:0] group_range;
  logic [6:0] pss_offset;
  logic [6:0] sss_offset0;
  logic [6:0] sss_offset1;

  always_ff @(posedge clk) begin
    cell_group  <= div3(cell_id);
    cell_sector <= mod3(cell_id);
  end

  assign group_range = (cell_group >= 10'd336) ? 2'd3 :
                       (cell_group >= 10'd224) ? 2'd2 :
                       (cell_group >= 10'd112) ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    pss_offset  <= 7'(7'd43 * cell_sector);
    sss_offset0 <= 7'(7'd15 * group_range) + 7'(7'd5 * cell_sector);
    sss_offset1 <= 7'(cell_group - 10'd112 * 10'(group_range));
  end

  // -------------------------------------------------------------------------
  // Stage 0, FFT output
  // -------------------------------------------------------------------------

  logic                  s0_valid;
  logic [9:0]            s0_index;
  frame_tag_t            s0_tag;
  logic signed [Y_W-1:0] s0_re;
  logic signed [Y_W-1:0] s0_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_index <= in_index;
    s0_tag   <= in_tag;
    s0_re    <= in_re;
    s0_im    <= in_im;
  end

  logic [9:0] s0_bin;

  assign s0_bin = bitrev10(s0_index);

  // -------------------------------------------------------------------------
  // Stage 1, tone and bank
  // -------------------------------------------------------------------------

  logic                  s1_valid;
  logic                  s1_last;
  frame_tag_t            s1_tag;
  logic [9:0]            s1_tone;
  logic                  s1_in_tones;
  logic                  s1_in_sync;
  logic [1:0]            s1_bank;
  logic [6:0]            s1_sequence;
  logic signed [Y_W-1:0] s1_re;
  logic signed [Y_W-1:0] s1_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_last  <= s0_valid && s0_index == 10'd1023;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag      <= s0_tag;
    s1_tone     <= s0_bin + 10'd306;
    s1_in_tones <= s0_bin < 10'd306 || s0_bin >= 10'd718;
    s1_in_sync  <= s0_bin <= 10'd63 || s0_bin >= 10'd961;
    s1_bank     <= mod3(s0_bin);
    s1_sequence <= 7'(s0_bin[6:0] + 7'd63);
    s1_re       <= s0_re;
    s1_im       <= s0_im;
  end

  assign ref_symbol = s1_tag.symbol;
  assign ref_tone   = s1_tone;

  // references of the tone in every symbol
  logic [3:0] s1_has_ref;
  logic [3:0] s1_earlier;
  logic [1:0] s1_kind;
  logic       s1_here;
  logic       s1_first;
  logic       s1_read;
  logic       s1_write;
  logic       s1_spare;
  logic [1:0] s1_use_kind;
  logic       s1_qpsk;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      case (refmap_kind[s])
        KIND_PSS,
        KIND_SSS:  s1_has_ref[s] = s1_in_sync;
        KIND_QPSK: s1_has_ref[s] = s1_in_tones && (s1_tone[2:0] & refmap_mask[s]) == refmap_offset[s];
        default:   s1_has_ref[s] = 1'b0;
      endcase
    end
  end

  assign s1_earlier = s1_has_ref & ~(4'b1111 << s1_tag.symbol);
  assign s1_kind    = refmap_kind[s1_tag.symbol];
  assign s1_here    = s1_has_ref[s1_tag.symbol];
  assign s1_first   = s1_earlier == 4'b0000;

  // pass 1 uses the PSS of symbol 0 and the SSS of symbol 2
  always_comb begin
    if (s1_tag.pass2) begin
      s1_read     = s1_valid && s1_here && !s1_first;
      s1_write    = s1_valid && s1_here;
      s1_spare    = 1'b0;
      s1_use_kind = s1_kind;
    end else begin
      s1_read     = s1_valid && s1_in_sync && s1_tag.symbol == 2'd2;
      s1_write    = s1_valid && s1_in_sync && !s1_tag.symbol[0];
      s1_spare    = s1_tag.symbol == 2'd2;
      s1_use_kind = s1_tag.symbol[1] ? KIND_SSS : KIND_PSS;
    end
  end

  assign s1_qpsk = s1_use_kind == KIND_QPSK;

  // -------------------------------------------------------------------------
  // Stage 2, sequence indices and QPSK sums
  // -------------------------------------------------------------------------

  logic               s2_last;
  logic               s2_read;
  logic               s2_write;
  logic               s2_update;
  logic               s2_accumulate;
  logic               s2_spare;
  logic               s2_qpsk;
  logic               s2_sss;
  logic [7:0]         s2_pss_index;
  logic [7:0]         s2_sss_index0;
  logic [7:0]         s2_sss_index1;
  logic [1:0]         s2_antenna;
  logic [1:0]         s2_bank;
  logic [7:0]         s2_row;
  logic signed [23:0] s2_first_term;
  logic signed [23:0] s2_second_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_last       <= 1'b0;
      s2_read       <= 1'b0;
      s2_write      <= 1'b0;
      s2_update     <= 1'b0;
      s2_accumulate <= 1'b0;
    end else begin
      s2_last       <= s1_last;
      s2_read       <= s1_read;
      s2_write      <= s1_write;
      s2_update     <= s1_read && s1_tag.pass2;
      s2_accumulate <= s1_read && !s1_tag.pass2;
    end
  end

  // QPSK keeps Yr + Yi and Yr - Yi, the others keep Y
  always_ff @(posedge clk) begin
    s2_spare       <= s1_spare;
    s2_qpsk        <= s1_qpsk;
    s2_sss         <= s1_use_kind == KIND_SSS;
    s2_pss_index   <= 8'(s1_sequence) + 8'(pss_offset);
    s2_sss_index0  <= 8'(s1_sequence) + 8'(sss_offset0);
    s2_sss_index1  <= 8'(s1_sequence) + 8'(sss_offset1);
    s2_antenna     <= s1_tag.antenna;
    s2_bank        <= s1_bank;
    s2_row         <= 8'(div3(s1_tone));
    s2_first_term  <= s1_qpsk ? 24'(s1_re) + 24'(s1_im) : 24'(s1_re);
    s2_second_term <= s1_qpsk ? 24'(s1_re) - 24'(s1_im) : 24'(s1_im);
  end

  // sequence sign
  logic s2_negate;

  assign s2_negate = s2_sss ? SSS_TABLE0[s2_sss_index0] ^ SSS_TABLE1[s2_sss_index1] : PSS_TABLE[s2_pss_index];

  // -------------------------------------------------------------------------
  // Stage 3, reference signs and read request
  // -------------------------------------------------------------------------

  // With a = 1 - 2 ref_bits[0] and b = 1 - 2 ref_bits[1], Yr a + Yi b and
  // Yi a - Yr b are each a signed copy of Yr + Yi or Yr - Yi.
  logic s2_alike;
  logic s2_swap;

  assign s2_alike = ref_bits[0] == ref_bits[1];
  assign s2_swap  = s2_qpsk && !s2_alike;

  logic               s3_last;
  logic               s3_read;
  logic               s3_write;
  logic               s3_update;
  logic               s3_accumulate;
  logic               s3_qpsk;
  logic               s3_negate_re;
  logic               s3_negate_im;
  logic [1:0]         s3_antenna;
  logic [1:0]         s3_bank;
  logic [7:0]         s3_row;
  logic [7:0]         s3_write_row;
  logic signed [23:0] s3_term_re;
  logic signed [23:0] s3_term_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_last       <= 1'b0;
      s3_read       <= 1'b0;
      s3_write      <= 1'b0;
      s3_update     <= 1'b0;
      s3_accumulate <= 1'b0;
    end else begin
      s3_last       <= s2_last;
      s3_read       <= s2_read;
      s3_write      <= s2_write;
      s3_update     <= s2_update;
      s3_accumulate <= s2_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    s3_qpsk      <= s2_qpsk;
    s3_negate_re <= s2_qpsk ? ref_bits[0] : s2_negate;
    s3_negate_im <= s2_qpsk ? ref_bits[0] ^ s2_alike : s2_negate;
    s3_antenna   <= s2_antenna;
    s3_bank      <= s2_bank;
    s3_row       <= s2_row;
    s3_write_row <= s2_spare ? s2_row + SPARE_ROWS : s2_row;
    s3_term_re   <= s2_swap ? s2_second_term : s2_first_term;
    s3_term_im   <= s2_swap ? s2_first_term : s2_second_term;
  end

  assign rd_req     = s3_read;
  assign rd_antenna = s3_antenna;
  assign rd_bank    = s3_bank;
  assign rd_row     = s3_row;

  // -------------------------------------------------------------------------
  // Stage 4, scaling by 181 or 256 in carry-save form
  // -------------------------------------------------------------------------

  // M (X ^ n) + M n + 128 is M (-X) + 128 for n = 1, so the sign costs no
  // carry chain. M is 181 for QPSK and 256 for PSS and SSS.
  logic [1:0][31:0] s3_scaled_sum;
  logic [1:0][31:0] s3_scaled_carry;

  always_comb begin
    logic [1:0][23:0] term;
    logic [1:0]       negate;
    term[0]   = s3_term_re;
    term[1]   = s3_term_im;
    negate[0] = s3_negate_re;
    negate[1] = s3_negate_im;
    for (int c = 0; c < 2; c++) begin
      logic [31:0]      x;
      logic [5:0][31:0] rows;
      logic [63:0]      first;
      logic [63:0]      second;
      logic [63:0]      third;
      logic [63:0]      last;
      x = 32'($signed(term[c] ^ {24{negate[c]}}));
      if (s3_qpsk) begin
        rows[0] = x << 7;
        rows[1] = x << 5;
        rows[2] = x << 4;
        rows[3] = x << 2;
        rows[4] = x;
        rows[5] = negate[c] ? 32'd309 : 32'd128;
      end else begin
        rows[0] = x << 8;
        rows[1] = '0;
        rows[2] = '0;
        rows[3] = '0;
        rows[4] = '0;
        rows[5] = negate[c] ? 32'd384 : 32'd128;
      end
      first              = compress(rows[0], rows[1], rows[2]);
      second             = compress(rows[3], rows[4], rows[5]);
      third              = compress(first[31:0], first[63:32], second[31:0]);
      last               = compress(third[31:0], third[63:32], second[63:32]);
      s3_scaled_sum[c]   = last[31:0];
      s3_scaled_carry[c] = last[63:32];
    end
  end

  logic               s4_last;
  logic               s4_write;
  logic               s4_update;
  logic               s4_accumulate;
  logic [1:0]         s4_antenna;
  logic [1:0]         s4_bank;
  logic [7:0]         s4_row;
  logic [1:0][31:0]   s4_scaled_sum;
  logic [1:0][31:0]   s4_scaled_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_last       <= 1'b0;
      s4_write      <= 1'b0;
      s4_update     <= 1'b0;
      s4_accumulate <= 1'b0;
    end else begin
      s4_last       <= s3_last;
      s4_write      <= s3_write;
      s4_update     <= s3_update;
      s4_accumulate <= s3_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    s4_antenna      <= s3_antenna;
    s4_bank         <= s3_bank;
    s4_row          <= s3_write_row;
    s4_scaled_sum   <= s3_scaled_sum;
    s4_scaled_carry <= s3_scaled_carry;
  end

  logic [31:0] s4_scaled_re;
  logic [31:0] s4_scaled_im;

  assign s4_scaled_re = s4_scaled_sum[0] + s4_scaled_carry[0];
  assign s4_scaled_im = s4_scaled_sum[1] + s4_scaled_carry[1];

  // -------------------------------------------------------------------------
  // Stage 5, stored value and difference
  // -------------------------------------------------------------------------

  logic                  s5_last;
  logic                  s5_write;
  logic                  s5_update;
  logic                  s5_accumulate;
  logic [1:0]            s5_antenna;
  logic [1:0]            s5_bank;
  logic [7:0]            s5_row;
  logic signed [Z_W-1:0] s5_z_re;
  logic signed [Z_W-1:0] s5_z_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_last       <= 1'b0;
      s5_write      <= 1'b0;
      s5_update     <= 1'b0;
      s5_accumulate <= 1'b0;
    end else begin
      s5_last       <= s4_last;
      s5_write      <= s4_write;
      s5_update     <= s4_update;
      s5_accumulate <= s4_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    s5_antenna <= s4_antenna;
    s5_bank    <= s4_bank;
    s5_row     <= s4_row;
    s5_z_re    <= s4_scaled_re[Z_W+7:8];
    s5_z_im    <= s4_scaled_im[Z_W+7:8];
  end

  logic signed [31:0]    s5_stored_re;
  logic signed [31:0]    s5_stored_im;
  logic signed [31:0]    s5_base_re;
  logic signed [31:0]    s5_base_im;

  assign s5_stored_re = rd_data[31:0];
  assign s5_stored_im = rd_data[63:32];
  assign s5_base_re   = s5_update ? s5_stored_re : 32'sd0;
  assign s5_base_im   = s5_update ? s5_stored_im : 32'sd0;

  // -------------------------------------------------------------------------
  // Stage 6, filter update and frequency products
  // -------------------------------------------------------------------------

  logic               s6_last;
  logic               s6_write;
  logic               s6_update;
  logic               s6_accumulate;
  logic [1:0]         s6_antenna;
  logic [1:0]         s6_bank;
  logic [7:0]         s6_row;
  logic signed [31:0] s6_base_re;
  logic signed [31:0] s6_base_im;
  logic signed [32:0] s6_step_re;
  logic signed [32:0] s6_step_im;
  logic signed [15:0] s6_pss_re;
  logic signed [15:0] s6_pss_im;
  logic signed [15:0] s6_sss_re;
  logic signed [15:0] s6_sss_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_last       <= 1'b0;
      s6_write      <= 1'b0;
      s6_update     <= 1'b0;
      s6_accumulate <= 1'b0;
    end else begin
      s6_last       <= s5_last;
      s6_write      <= s5_write;
      s6_update     <= s5_update;
      s6_accumulate <= s5_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    s6_antenna <= s5_antenna;
    s6_bank    <= s5_bank;
    s6_row     <= s5_row;
    s6_base_re <= s5_base_re;
    s6_base_im <= s5_base_im;
    s6_step_re <= (33'(s5_z_re) <<< 4) - 33'(s5_base_re);
    s6_step_im <= (33'(s5_z_im) <<< 4) - 33'(s5_base_im);
    s6_pss_re  <= operand(s5_stored_re, prod_shift);
    s6_pss_im  <= operand(s5_stored_im, prod_shift);
    s6_sss_re  <= operand(32'(s5_z_re) <<< 4, prod_shift);
    s6_sss_im  <= operand(32'(s5_z_im) <<< 4, prod_shift);
  end

  logic [2:0] s6_shift;

  assign s6_shift = s6_update ? mu : 3'd0;

  // -------------------------------------------------------------------------
  // Stage 7, write-back and frequency products
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else begin
      wr_req <= s6_write;
    end
  end

  always_ff @(posedge clk) begin
    wr_antenna     <= s6_antenna;
    wr_bank        <= s6_bank;
    wr_row         <= s6_row;
    wr_data[31:0]  <= 32'(s6_base_re + 32'(s6_step_re >>> s6_shift));
    wr_data[63:32] <= 32'(s6_base_im + 32'(s6_step_im >>> s6_shift));
  end

  // A whole 16 by 16 product does not fit in one cycle, so the carry-save
  // rows are registered and added in the next stage.
  logic [3:0][33:0] s6_product_sum;
  logic [3:0][33:0] s6_product_carry;

  pwe_lane_multiply #(.W(34)) u_re_re (.a(s6_pss_re), .b(s6_sss_re), .sum(s6_product_sum[0]), .carry(s6_product_carry[0]));
  pwe_lane_multiply #(.W(34)) u_im_im (.a(s6_pss_im), .b(s6_sss_im), .sum(s6_product_sum[1]), .carry(s6_product_carry[1]));
  pwe_lane_multiply #(.W(34)) u_re_im (.a(s6_pss_re), .b(s6_sss_im), .sum(s6_product_sum[2]), .carry(s6_product_carry[2]));
  pwe_lane_multiply #(.W(34)) u_im_re (.a(s6_pss_im), .b(s6_sss_re), .sum(s6_product_sum[3]), .carry(s6_product_carry[3]));

  logic             s7_last;
  logic             s7_accumulate;
  logic [3:0][33:0] s7_product_sum;
  logic [3:0][33:0] s7_product_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_last       <= 1'b0;
      s7_accumulate <= 1'b0;
    end else begin
      s7_last       <= s6_last;
      s7_accumulate <= s6_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    s7_product_sum   <= s6_product_sum;
    s7_product_carry <= s6_product_carry;
  end

  // -------------------------------------------------------------------------
  // Stage 8, conj(P) S
  // -------------------------------------------------------------------------

  logic               s8_last;
  logic               s8_accumulate;
  logic signed [32:0] s8_product_re;
  logic signed [32:0] s8_product_im;
  logic [33:0]        s7_product_re;
  logic [33:0]        s7_product_im;

  assign s7_product_re = s7_product_sum[0] + s7_product_carry[0] + s7_product_sum[1] + s7_product_carry[1];
  assign s7_product_im = s7_product_sum[2] + s7_product_carry[2] - s7_product_sum[3] - s7_product_carry[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_last       <= 1'b0;
      s8_accumulate <= 1'b0;
    end else begin
      s8_last       <= s7_last;
      s8_accumulate <= s7_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    s8_product_re <= s7_product_re[32:0];
    s8_product_im <= s7_product_im[32:0];
  end

  // -------------------------------------------------------------------------
  // Stage 9, frequency sum
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      freq_re    <= '0;
      freq_im    <= '0;
    end else begin
      frame_done <= s8_last;
      if (clear_sums) begin
        freq_re <= '0;
        freq_im <= '0;
      end else if (s8_accumulate) begin
        freq_re <= freq_re + SUM_W'(s8_product_re);
        freq_im <= freq_im + SUM_W'(s8_product_im);
      end
    end
  end

endmodule
