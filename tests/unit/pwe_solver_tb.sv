// ===========================================================================
// pwe_solver_tb.sv : solver against reference model vectors
// ===========================================================================

`timescale 1ps / 1ps

module pwe_solver_tb;
  import pwe_pkg::*;

  localparam int READS     = 4 * 2 * 127;
  localparam int MAX_CYCLE = 1100;

  logic                               clk = 1'b0;
  logic                               rst_n = 1'b0;
  pwe_config_t                        cfg;
  logic                               start = 1'b0;
  logic signed [LANES-1:0][SUM_W-1:0] lane_freq_re;
  logic signed [LANES-1:0][SUM_W-1:0] lane_freq_im;
  logic                               cs_req;
  logic [1:0]                         cs_antenna;
  logic [1:0]                         cs_bank;
  logic [7:0]                         cs_row;
  logic [63:0]                        cs_rdata;
  logic                               done;
  logic signed [15:0]                 delay;
  logic signed [15:0]                 shift;
  logic signed [31:0]                 dinc;
  logic                               saturated;

  pwe_solver u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg          (cfg),
    .start        (start),
    .lane_freq_re (lane_freq_re),
    .lane_freq_im (lane_freq_im),
    .cs_req       (cs_req),
    .cs_antenna   (cs_antenna),
    .cs_bank      (cs_bank),
    .cs_row       (cs_row),
    .cs_rdata     (cs_rdata),
    .done         (done),
    .delay        (delay),
    .shift        (shift),
    .dinc         (dinc),
    .saturated    (saturated)
  );

  always #354 clk = !clk;

  // ------------------------------------------------------------------------
  // Channel store, read data two cycles after the request
  // ------------------------------------------------------------------------

  logic [63:0] store_data [4][3][256];
  logic        store_written [4][3][256];
  logic [63:0] store_stage;
  int          requests;
  int          errors;

  always @(posedge clk) begin
    if (cs_req) begin
      if (cs_bank > 2'd2 || !store_written[cs_antenna][cs_bank][cs_row]) begin
        $display("ERROR read of unwritten antenna %0d bank %0d row %0d", cs_antenna, cs_bank, cs_row);
        errors++;
      end
      store_stage <= store_data[cs_antenna][cs_bank][cs_row];
      requests++;
    end else begin
      store_stage <= 'x;
    end
    cs_rdata <= store_stage;
  end

  // timing angle seen inside the solver
  logic [15:0] angle_timing_seen;

  always_ff @(posedge clk) begin
    if (u_dut.angle_timing_ready) begin
      angle_timing_seen <= u_dut.cordic_z;
    end
  end

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("ERROR %s got %h expected %h", name, got, expected);
      errors++;
    end
  endtask

  initial begin
    int          file;
    int          cases;
    int          prod_shift;
    int          guard;
    int          window [4];
    logic [41:0] sum_value [4];
    int          antenna;
    int          bank;
    int          row;
    logic [63:0] word;
    logic [15:0] expected_angle_t;
    logic [15:0] expected_angle_f;
    logic [15:0] expected_delay;
    logic [15:0] expected_shift;
    logic [31:0] expected_dinc;
    int          expected_saturated;
    int          cycles;
    int          worst_cycles;
    int          skew;
    string       path;

    errors       = 0;
    worst_cycles = 0;
    skew         = $test$plusargs("wrong_expectation") ? 1 : 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/pwe_solver_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $display("UNIT FAIL");
      $finish;
    end
    void'($fscanf(file, "%d", cases));

    cfg          = '0;
    lane_freq_re = '0;
    lane_freq_im = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < cases; c++) begin
      void'($fscanf(file, "%h %h %h %h %h %h", prod_shift, guard,
                    window[0], window[1], window[2], window[3]));
      void'($fscanf(file, "%h %h %h %h", sum_value[0], sum_value[1], sum_value[2], sum_value[3]));
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 3; b++) begin
          for (int r = 0; r < 256; r++) begin
            store_written[a][b][r] = 1'b0;
            store_data[a][b][r]    = 'x;
          end
        end
      end
      for (int i = 0; i < READS; i++) begin
        void'($fscanf(file, "%h %h %h %h", antenna, bank, row, word));
        store_data[antenna][bank][row]    = word;
        store_written[antenna][bank][row] = 1'b1;
      end
      void'($fscanf(file, "%h %h %h %h %h %h", expected_angle_t, expected_angle_f,
                    expected_delay, expected_shift, expected_dinc, expected_saturated));

      @(negedge clk);
      cfg.prod_shift  = 4'(prod_shift);
      cfg.guard       = 9'(guard);
      cfg.win = {13'(window[3]), 13'(window[2]), 13'(window[1]), 13'(window[0])};
      lane_freq_re[0] = sum_value[0];
      lane_freq_im[0] = sum_value[1];
      lane_freq_re[1] = sum_value[2];
      lane_freq_im[1] = sum_value[3];
      requests        = 0;
      start           = 1'b1;
      @(negedge clk);
      start  = 1'b0;
      cycles = 1;
      lane_freq_re = 'x;
      lane_freq_im = 'x;
      while (!done && cycles < 3 * MAX_CYCLE) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $display("ERROR case %0d: no done", c);
        errors++;
      end
      worst_cycles = (cycles > worst_cycles) ? cycles : worst_cycles;

      check($sformatf("case %0d angle T", c), {16'd0, angle_timing_seen}, {16'd0, expected_angle_t});
      check($sformatf("case %0d angle F", c), {16'd0, u_dut.angle_freq}, {16'd0, expected_angle_f});
      check($sformatf("case %0d delay", c), {16'd0, delay}, {16'd0, expected_delay + 16'(skew)});
      check($sformatf("case %0d shift", c), {16'd0, shift}, {16'd0, expected_shift});
      check($sformatf("case %0d dinc", c), dinc, expected_dinc);
      check($sformatf("case %0d saturated", c), {31'd0, saturated}, 32'(expected_saturated));
      check($sformatf("case %0d requests", c), requests, READS);

      // results hold and done is a single strobe
      @(negedge clk);
      check($sformatf("case %0d done strobe", c), {31'd0, done}, 32'd0);
      repeat (5) @(negedge clk);
      check($sformatf("case %0d delay held", c), {16'd0, delay}, {16'd0, expected_delay});
    end
    $fclose(file);

    $display("cases %0d, longest start to done %0d cycles", cases, worst_cycles);
    if (worst_cycles > MAX_CYCLE) begin
      $display("ERROR solver takes %0d cycles", worst_cycles);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
