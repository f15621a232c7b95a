// ===========================================================================
// pwe_solver.sv : timing and frequency from pass-1 products
// ===========================================================================

module pwe_solver
  import pwe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  pwe_config_t                        cfg,

  input  logic                               start,
  input  logic signed [LANES-1:0][SUM_W-1:0] lane_freq_re,
  input  logic signed [LANES-1:0][SUM_W-1:0] lane_freq_im,

  // channel store read port, read data two cycles after the request
  output logic                               cs_req,
  output logic [1:0]                         cs_antenna,
  output logic [1:0]                         cs_bank,
  output logic [7:0]                         cs_row,
  input  logic [63:0]                        cs_rdata,

  // results, held until the next start
  output logic                               done,
  output logic signed [15:0]                 delay,
  output logic signed [15:0]                 shift,
  output logic signed [31:0]                 dinc,
  output logic                               saturated
);

  localparam int CORDIC_W   = 44;
  localparam int SYNC_TONES = 127;

  // first PSS tone 243: row 81, bank (243 - 306 + 1024) mod 3
  localparam logic [7:0] FIRST_ROW    = 8'd81;
  localparam logic [7:0] SSS_ROW      = 8'd204;
  localparam logic [1:0] FIRST_BANK   = 2'd1;
  // tone 306 (sequence index 63) is bin 0 and keeps the bank of tone 305
  localparam logic [6:0] BIN_ZERO_N   = 7'd63;

  // -------------------------------------------------------------------------
  // Product read sequence
  // -------------------------------------------------------------------------

  logic       reading;
  logic [6:0] read_n;
  logic [1:0] read_phase;
  logic       read_sss;
  logic       read_first;
  logic       read_final;
  logic       run_end;

  assign run_end = read_n == 7'(SYNC_TONES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      cs_req     <= 1'b0;
      cs_antenna <= '0;
      cs_bank    <= '0;
      cs_row     <= '0;
      read_n     <= '0;
      read_phase <= '0;
      read_sss   <= 1'b0;
      read_first <= 1'b0;
      read_final <= 1'b0;
    end else if (start) begin
      reading    <= 1'b1;
      cs_req     <= 1'b1;
      cs_antenna <= 2'd0;
      cs_bank    <= FIRST_BANK;
      cs_row     <= FIRST_ROW;
      read_n     <= '0;
      read_phase <= '0;
      read_sss   <= 1'b0;
      read_first <= 1'b1;
      read_final <= 1'b0;
    end else if (reading) begin
      read_first <= 1'b0;
      if (read_final) begin
        reading    <= 1'b0;
        cs_req     <= 1'b0;
        read_final <= 1'b0;
      end else if (run_end) begin
        read_n     <= '0;
        read_phase <= '0;
        read_sss   <= !read_sss;
        read_first <= 1'b1;
        cs_bank    <= FIRST_BANK;
        cs_row     <= read_sss ? FIRST_ROW : SSS_ROW;
        cs_antenna <= cs_antenna + 2'(read_sss);
        read_final <= 1'b0;
      end else begin
        read_n     <= read_n + 7'd1;
        read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
        cs_row     <= cs_row + 8'(read_phase == 2'd2);
        if (read_n + 7'd1 != BIN_ZERO_N) begin
          cs_bank <= (cs_bank == 2'd2) ? 2'd0 : cs_bank + 2'd1;
        end
        read_final <= (read_n + 7'd1 == 7'(SYNC_TONES - 1)) && read_sss && (cs_antenna == 2'd3);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data tags
  // -------------------------------------------------------------------------

  logic [1:0] tag_valid;
  logic [1:0] tag_first;
  logic [1:0] tag_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_final <= '0;
    end else begin
      tag_valid <= {tag_valid[0], cs_req};
      tag_first <= {tag_first[0], read_first};
      tag_final <= {tag_final[0], read_final};
    end
  end

  // -------------------------------------------------------------------------
  // Operands
  // -------------------------------------------------------------------------

  function automatic logic signed [15:0] operand(input logic signed [31:0] value,
                                                 input logic [3:0]         prod_shift);
    logic signed [31:0] shifted;
    shifted = (value >>> 4) >>> prod_shift;
    if (shifted > 32'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -32'sd32768) begin
      return -16'sh8000;
    end
    return shifted[15:0];
  endfunction

  logic               operand_valid;
  logic               operand_first;
  logic               operand_final;
  logic signed [15:0] cur_re;
  logic signed [15:0] cur_im;
  logic signed [15:0] prev_re;
  logic signed [15:0] prev_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_final <= 1'b0;
    end else begin
      operand_valid <= tag_valid[1];
      operand_first <= tag_first[1];
      operand_final <= tag_final[1];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      cur_re  <= operand(cs_rdata[31:0], cfg.prod_shift);
      cur_im  <= operand(cs_rdata[63:32], cfg.prod_shift);
      prev_re <= cur_re;
      prev_im <= cur_im;
    end
  end

  // -------------------------------------------------------------------------
  // Neighbour products, conj(prev) cur
  // -------------------------------------------------------------------------

  // Each 16 x 16 product is split at bit 8 of its second operand. The
  // partial products are registered and added in the next stage.
  function automatic logic signed [24:0] times_low(input logic signed [15:0] a,
                                                   input logic [7:0]         b);
    return a * $signed({1'b0, b});
  endfunction

  function automatic logic signed [23:0] times_high(input logic signed [15:0] a,
                                                    input logic signed [7:0]  b);
    return a * b;
  endfunction

  function automatic logic signed [32:0] rejoin(input logic signed [24:0] low,
                                                input logic signed [23:0] high);
    return 33'(low) + (33'(high) <<< 8);
  endfunction

  logic               product_valid;
  logic               product_final;
  logic signed [24:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ri_low;
  logic signed [23:0] ri_high;
  logic signed [24:0] ir_low;
  logic signed [23:0] ir_high;
  logic               term_valid;
  logic               term_final;
  logic signed [32:0] term_re;
  logic signed [32:0] term_im;
  logic               sum_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_final <= 1'b0;
      term_valid    <= 1'b0;
      term_final    <= 1'b0;
      sum_ready     <= 1'b0;
    end else begin
      product_valid <= operand_valid && !operand_first;
      product_final <= operand_final;
      term_valid    <= product_valid;
      term_final    <= product_final;
      sum_ready     <= term_final;
    end
  end

  always_ff @(posedge clk) begin
    rr_low  <= times_low(prev_re, cur_re[7:0]);
    rr_high <= times_high(prev_re, cur_re[15:8]);
    ii_low  <= times_low(prev_im, cur_im[7:0]);
    ii_high <= times_high(prev_im, cur_im[15:8]);
    ri_low  <= times_low(prev_re, cur_im[7:0]);
    ri_high <= times_high(prev_re, cur_im[15:8]);
    ir_low  <= times_low(prev_im, cur_re[7:0]);
    ir_high <= times_high(prev_im, cur_re[15:8]);
    term_re <= rejoin(rr_low, rr_high) + rejoin(ii_low, ii_high);
    term_im <= rejoin(ri_low, ri_high) - rejoin(ir_low, ir_high);
  end

  // -------------------------------------------------------------------------
  // Sums
  // -------------------------------------------------------------------------

  localparam int HALF_W = SUM_W / 2;

  logic signed [SUM_W-1:0]  timing_re;
  logic signed [SUM_W-1:0]  timing_im;
  logic signed [SUM_W-1:0]  freq_re;
  logic signed [SUM_W-1:0]  freq_im;
  logic [HALF_W:0]          freq_low_re;
  logic [HALF_W:0]          freq_low_im;
  logic [HALF_W-1:0]        freq_high_re;
  logic [HALF_W-1:0]        freq_high_im;
  logic                     freq_split;
  logic [SUM_W-1:0]         lane_re;
  logic [SUM_W-1:0]         lane_im;

  // The lane sums are added in two halves over two cycles, because they
  // arrive from the far side of the lanes.
  always_comb begin
    freq_low_re  = '0;
    freq_low_im  = '0;
    freq_high_re = '0;
    freq_high_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_re      = lane_freq_re[lane];
      lane_im      = lane_freq_im[lane];
      freq_low_re  = freq_low_re + (HALF_W+1)'(lane_re[HALF_W-1:0]);
      freq_low_im  = freq_low_im + (HALF_W+1)'(lane_im[HALF_W-1:0]);
      freq_high_re = freq_high_re + lane_re[SUM_W-1:HALF_W];
      freq_high_im = freq_high_im + lane_im[SUM_W-1:HALF_W];
    end
  end

  logic [HALF_W:0]   split_low_re;
  logic [HALF_W:0]   split_low_im;
  logic [HALF_W-1:0] split_high_re;
  logic [HALF_W-1:0] split_high_im;

  always_ff @(posedge clk) begin
    if (start) begin
      split_low_re  <= freq_low_re;
      split_low_im  <= freq_low_im;
      split_high_re <= freq_high_re;
      split_high_im <= freq_high_im;
    end
    if (freq_split) begin
      freq_re <= {split_high_re + HALF_W'(split_low_re[HALF_W]), split_low_re[HALF_W-1:0]};
      freq_im <= {split_high_im + HALF_W'(split_low_im[HALF_W]), split_low_im[HALF_W-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      timing_re <= '0;
      timing_im <= '0;
    end else if (term_valid) begin
      timing_re <= timing_re + SUM_W'(term_re);
      timing_im <= timing_im + SUM_W'(term_im);
    end
  end

  // -------------------------------------------------------------------------
  // CORDIC vectoring, one iteration a cycle
  // -------------------------------------------------------------------------

  // round(65536 atan(2^-i) / (2 pi))
  function automatic logic [15:0] atan_step(input logic [3:0] step);
    case (step)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      4'd14:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic                       cordic_load;
  logic                       cordic_timing;
  logic                       cordic_busy;
  logic                       cordic_last;
  logic [3:0]                 cordic_step;
  logic signed [SUM_W-1:0]    load_re;
  logic signed [SUM_W-1:0]    load_im;
  logic signed [CORDIC_W-1:0] load_re_wide;
  logic signed [CORDIC_W-1:0] load_im_wide;
  logic signed [CORDIC_W-1:0] cordic_re;
  logic signed [CORDIC_W-1:0] cordic_im;
  logic signed [CORDIC_W-1:0] re_shifted;
  logic signed [CORDIC_W-1:0] im_shifted;
  logic [15:0]                cordic_z;
  logic                       freq_pending;

  assign cordic_load  = freq_pending || sum_ready;
  assign load_re      = freq_pending ? freq_re : timing_re;
  assign load_im      = freq_pending ? freq_im : timing_im;
  assign load_re_wide = CORDIC_W'(load_re);
  assign load_im_wide = CORDIC_W'(load_im);
  assign re_shifted   = cordic_re >>> cordic_step;
  assign im_shifted   = cordic_im >>> cordic_step;
  assign cordic_last  = cordic_busy && cordic_step == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_split    <= 1'b0;
      freq_pending  <= 1'b0;
      cordic_busy   <= 1'b0;
      cordic_timing <= 1'b0;
      cordic_step   <= '0;
    end else begin
      freq_split   <= start;
      freq_pending <= freq_split;
      if (cordic_load) begin
        cordic_busy   <= 1'b1;
        cordic_timing <= sum_ready;
        cordic_step   <= '0;
      end else if (cordic_busy) begin
        cordic_busy <= !cordic_last;
        cordic_step <= cordic_step + 4'd1;
      end
    end
  end

  // the left half-plane is folded over by negation with a half-turn start
  always_ff @(posedge clk) begin
    if (cordic_load) begin
      if (load_re < 0) begin
        cordic_re <= (-load_re_wide) >>> 2;
        cordic_im <= (-load_im_wide) >>> 2;
        cordic_z  <= 16'h8000;
      end else begin
        cordic_re <= load_re_wide >>> 2;
        cordic_im <= load_im_wide >>> 2;
        cordic_z  <= 16'h0000;
      end
    end else if (cordic_busy) begin
      if (!cordic_im[CORDIC_W-1]) begin
        cordic_re <= cordic_re + im_shifted;
        cordic_im <= cordic_im - re_shifted;
        cordic_z  <= cordic_z + atan_step(cordic_step);
      end else begin
        cordic_re <= cordic_re - im_shifted;
        cordic_im <= cordic_im + re_shifted;
        cordic_z  <= cordic_z - atan_step(cordic_step);
      end
    end
  end

  logic               angle_timing_ready;
  logic               angle_freq_ready;
  logic signed [15:0] angle_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_timing_ready <= 1'b0;
      angle_freq_ready   <= 1'b0;
    end else begin
      angle_timing_ready <= cordic_last && cordic_timing;
      angle_freq_ready   <= cordic_last && !cordic_timing;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_freq_ready) begin
      angle_freq <= cordic_z;
    end
  end

  // -------------------------------------------------------------------------
  // Frequency correction, restoring division toward zero
  // -------------------------------------------------------------------------

  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic [4:0]  divide_step;
  logic        divide_negative;
  logic [31:0] divide_quotient;
  logic [12:0] divide_remainder;
  logic [13:0] divide_trial;
  logic        divide_fits;
  logic [12:0] distance;
  logic [15:0] angle_magnitude;

  assign angle_magnitude = angle_freq[15] ? 16'(-angle_freq) : 16'(angle_freq);
  assign divide_trial    = {divide_remainder, divide_quotient[31]};
  assign divide_fits     = divide_trial >= {1'b0, distance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      divide_busy  <= 1'b0;
      divide_done  <= 1'b0;
      divide_step  <= '0;
    end else begin
      divide_start <= angle_freq_ready;
      divide_done  <= divide_busy && divide_step == 5'd31;
      if (divide_start) begin
        divide_busy <= 1'b1;
        divide_step <= '0;
      end else if (divide_busy) begin
        divide_busy <= divide_step != 5'd31;
        divide_step <= divide_step + 5'd1;
      end
    end
  end

  // the dividend leaves the quotient register as the quotient bits enter
  always_ff @(posedge clk) begin
    if (start) begin
      distance <= cfg.win[2] - cfg.win[0];
    end
    if (divide_start) begin
      divide_negative  <= angle_freq[15];
      divide_quotient  <= {angle_magnitude, 16'd0};
      divide_remainder <= '0;
    end else if (divide_busy) begin
      divide_quotient  <= {divide_quotient[30:0], divide_fits};
      divide_remainder <= divide_fits ? 13'(divide_trial - {1'b0, distance}) : divide_trial[12:0];
    end
  end

  // -------------------------------------------------------------------------
  // Delay and window shift
  // -------------------------------------------------------------------------

  logic               clamp_ready;
  logic signed [16:0] angle_rounded;
  logic signed [15:0] delay_measured;
  logic signed [15:0] delay_value;
  logic signed [15:0] shift_wanted;
  logic signed [15:0] shift_low;
  logic signed [15:0] shift_high;
  logic signed [31:0] dinc_value;

  assign angle_rounded  = 17'(signed'(cordic_z)) + 17'sd32;
  assign delay_measured = -16'(angle_rounded >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_ready <= 1'b0;
    end else begin
      clamp_ready <= angle_timing_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_timing_ready) begin
      delay_value  <= delay_measured;
      shift_wanted <= delay_measured - 16'(cfg.guard);
      shift_low    <= 16'sd64 - 16'(cfg.win[0]);
      shift_high   <= 16'sd3520 - 16'(cfg.win[3]);
    end
    if (divide_done) begin
      dinc_value <= divide_negative ? -32'(divide_quotient) : 32'(divide_quotient);
    end
  end

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b0;
      delay     <= '0;
      shift     <= '0;
      dinc      <= '0;
      saturated <= 1'b0;
    end else begin
      done <= clamp_ready;
      if (clamp_ready) begin
        delay <= delay_value;
        dinc  <= dinc_value;
        if (shift_wanted < shift_low) begin
          shift     <= shift_low;
          saturated <= 1'b1;
        end else if (shift_wanted > shift_high) begin
          shift     <= shift_high;
          saturated <= 1'b1;
        end else begin
          shift     <= shift_wanted;
          saturated <= 1'b0;
        end
      end
    end
  end

endmodule
