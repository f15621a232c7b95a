// ===========================================================================
// pwe_rotator.sv : NCO and complex derotation
// ===========================================================================

module pwe_rotator
  import pwe_pkg::*;
#(
  parameter int SIDE_W = 1
)
(
  input  logic               clk,
  input  logic               rst_n,

  // samples
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [31:0]        in_phase,
  input  logic [31:0]        in_inc,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [SIDE_W-1:0]  in_side,

  // derotated samples, five cycles later
  output logic               out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [SIDE_W-1:0]  out_side
);

  // round(16384 sin(2 pi i / 1024)), listed from i = 256 down to 0
  localparam logic [257*15-1:0] SINE_QUARTER = {
    15'd16384, 15'd16384, 15'd16383, 15'd16381, 15'd16379, 15'd16376, 15'd16373, 15'd16369,
    15'd16364, 15'd16359, 15'd16353, 15'd16347, 15'd16340, 15'd16332, 15'd16324, 15'd16315,
    15'd16305, 15'd16295, 15'd16284, 15'd16273, 15'd16261, 15'd16248, 15'd16235, 15'd16221,
    15'd16207, 15'd16192, 15'd16176, 15'd16160, 15'd16143, 15'd16125, 15'd16107, 15'd16088,
    15'd16069, 15'd16049, 15'd16029, 15'd16008, 15'd15986, 15'd15964, 15'd15941, 15'd15917,
    15'd15893, 15'd15868, 15'd15843, 15'd15817, 15'd15791, 15'd15763, 15'd15736, 15'd15707,
    15'd15679, 15'd15649, 15'd15619, 15'd15588, 15'd15557, 15'd15525, 15'd15493, 15'd15460,
    15'd15426, 15'd15392, 15'd15357, 15'd15322, 15'd15286, 15'd15250, 15'd15213, 15'd15175,
    15'd15137, 15'd15098, 15'd15059, 15'd15019, 15'd14978, 15'd14937, 15'd14896, 15'd14854,
    15'd14811, 15'd14768, 15'd14724, 15'd14680, 15'd14635, 15'd14589, 15'd14543, 15'd14497,
    15'd14449, 15'd14402, 15'd14354, 15'd14305, 15'd14256, 15'd14206, 15'd14155, 15'd14104,
    15'd14053, 15'd14001, 15'd13949, 15'd13896, 15'd13842, 15'd13788, 15'd13733, 15'd13678,
    15'd13623, 15'd13567, 15'd13510, 15'd13453, 15'd13395, 15'd13337, 15'd13279, 15'd13219,
    15'd13160, 15'd13100, 15'd13039, 15'd12978, 15'd12916, 15'd12854, 15'd12792, 15'd12729,
    15'd12665, 15'd12601, 15'd12537, 15'd12472, 15'd12406, 15'd12340, 15'd12274, 15'd12207,
    15'd12140, 15'd12072, 15'd12004, 15'd11935, 15'd11866, 15'd11797, 15'd11727, 15'd11656,
    15'd11585, 15'd11514, 15'd11442, 15'd11370, 15'd11297, 15'd11224, 15'd11151, 15'd11077,
    15'd11003, 15'd10928, 15'd10853, 15'd10778, 15'd10702, 15'd10625, 15'd10549, 15'd10471,
    15'd10394, 15'd10316, 15'd10238, 15'd10159, 15'd10080, 15'd10001, 15'd 9921, 15'd 9841,
    15'd 9760, 15'd 9679, 15'd 9598, 15'd 9516, 15'd 9434, 15'd 9352, 15'd 9269, 15'd 9186,
    15'd 9102, 15'd 9019, 15'd 8935, 15'd 8850, 15'd 8765, 15'd 8680, 15'd 8595, 15'd 8509,
    15'd 8423, 15'd 8337, 15'd 8250, 15'd 8163, 15'd 8076, 15'd 7988, 15'd 7900, 15'd 7812,
    15'd 7723, 15'd 7635, 15'd 7545, 15'd 7456, 15'd 7366, 15'd 7276, 15'd 7186, 15'd 7096,
    15'd 7005, 15'd 6914, 15'd 6823, 15'd 6731, 15'd 6639, 15'd 6547, 15'd 6455, 15'd 6363,
    15'd 6270, 15'd 6177, 15'd 6084, 15'd 5990, 15'd 5897, 15'd 5803, 15'd 5708, 15'd 5614,
    15'd 5520, 15'd 5425, 15'd 5330, 15'd 5235, 15'd 5139, 15'd 5044, 15'd 4948, 15'd 4852,
    15'd 4756, 15'd 4660, 15'd 4563, 15'd 4467, 15'd 4370, 15'd 4273, 15'd 4176, 15'd 4078,
    15'd 3981, 15'd 3883, 15'd 3786, 15'd 3688, 15'd 3590, 15'd 3492, 15'd 3393, 15'd 3295,
    15'd 3196, 15'd 3098, 15'd 2999, 15'd 2900, 15'd 2801, 15'd 2702, 15'd 2603, 15'd 2503,
    15'd 2404, 15'd 2305, 15'd 2205, 15'd 2105, 15'd 2006, 15'd 1906, 15'd 1806, 15'd 1706,
    15'd 1606, 15'd 1506, 15'd 1406, 15'd 1306, 15'd 1205, 15'd 1105, 15'd 1005, 15'd  904,
    15'd  804, 15'd  704, 15'd  603, 15'd  503, 15'd  402, 15'd  302, 15'd  201, 15'd  101,
    15'd    0
  };

  localparam int LATENCY = 5;

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------

  // The controls are registered ahead of the accumulator, so its one-cycle
  // loop starts and ends on local flops.
  logic               sample_valid;
  logic               sample_first;
  logic [31:0]        sample_phase;
  logic [31:0]        sample_inc;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    sample_phase <= in_phase;
    sample_inc   <= in_inc;
    sample_re    <= in_re;
    sample_im    <= in_im;
  end

  // -------------------------------------------------------------------------
  // Phase accumulator
  // -------------------------------------------------------------------------

  logic [31:0]        phase;
  logic signed [15:0] load_re;
  logic signed [15:0] load_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (sample_valid) begin
      phase <= sample_first ? sample_phase : phase + sample_inc;
    end
  end

  always_ff @(posedge clk) begin
    load_re <= sample_re;
    load_im <= sample_im;
  end

  // -------------------------------------------------------------------------
  // Sine and cosine
  // -------------------------------------------------------------------------

  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic [14:0]        sine_mag;
  logic [14:0]        cosine_mag;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] table_re;
  logic signed [15:0] table_im;

  assign quadrant   = phase[31:30];
  assign offset     = phase[29:22];
  assign sine_mag   = SINE_QUARTER[15 * offset +: 15];
  assign cosine_mag = SINE_QUARTER[15 * (9'd256 - {1'b0, offset}) +: 15];

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= 16'(cosine_mag);
        sine   <= 16'(sine_mag);
      end
      2'd1: begin
        cosine <= -16'(sine_mag);
        sine   <= 16'(cosine_mag);
      end
      2'd2: begin
        cosine <= -16'(cosine_mag);
        sine   <= -16'(sine_mag);
      end
      default: begin
        cosine <= 16'(sine_mag);
        sine   <= -16'(cosine_mag);
      end
    endcase
    table_re <= load_re;
    table_im <= load_im;
  end

  // -------------------------------------------------------------------------
  // Products in carry-save form
  // -------------------------------------------------------------------------

  // A whole 16 by 16 product does not fit in one cycle, so the carry-save
  // rows are registered and added in the next stage.
  logic [31:0] re_cos_sum;
  logic [31:0] re_cos_carry;
  logic [31:0] im_sin_sum;
  logic [31:0] im_sin_carry;
  logic [31:0] im_cos_sum;
  logic [31:0] im_cos_carry;
  logic [31:0] re_sin_sum;
  logic [31:0] re_sin_carry;

  pwe_lane_multiply #(.W(32)) u_re_cos (.a(table_re), .b(cosine), .sum(re_cos_sum), .carry(re_cos_carry));
  pwe_lane_multiply #(.W(32)) u_im_sin (.a(table_im), .b(sine),   .sum(im_sin_sum), .carry(im_sin_carry));
  pwe_lane_multiply #(.W(32)) u_im_cos (.a(table_im), .b(cosine), .sum(im_cos_sum), .carry(im_cos_carry));
  pwe_lane_multiply #(.W(32)) u_re_sin (.a(table_re), .b(sine),   .sum(re_sin_sum), .carry(re_sin_carry));

  logic [3:0][31:0] product_sum;
  logic [3:0][31:0] product_carry;

  always_ff @(posedge clk) begin
    product_sum[0]   <= re_cos_sum;
    product_carry[0] <= re_cos_carry;
    product_sum[1]   <= im_sin_sum;
    product_carry[1] <= im_sin_carry;
    product_sum[2]   <= im_cos_sum;
    product_carry[2] <= im_cos_carry;
    product_sum[3]   <= re_sin_sum;
    product_carry[3] <= re_sin_carry;
  end

  // -------------------------------------------------------------------------
  // Sums and rounding
  // -------------------------------------------------------------------------

  logic [31:0] sum_re;
  logic [31:0] sum_im;

  assign sum_re = product_sum[0] + product_carry[0] + product_sum[1] + product_carry[1] + 32'd16384;
  assign sum_im = product_sum[2] + product_carry[2] - product_sum[3] - product_carry[3] + 32'd16384;

  always_ff @(posedge clk) begin
    out_re <= sum_re[30:15];
    out_im <= sum_im[30:15];
  end

  // -------------------------------------------------------------------------
  // Valid and side band
  // -------------------------------------------------------------------------

  logic [LATENCY-1:0]             valid_pipe;
  logic [LATENCY-1:0][SIDE_W-1:0] side_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      side_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      side_pipe  <= {side_pipe[LATENCY-2:0], in_side};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_side  = side_pipe[LATENCY-1];

endmodule
