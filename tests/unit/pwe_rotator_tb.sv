// ===========================================================================
// pwe_rotator_tb.sv : rotator unit testbench
// ===========================================================================

module pwe_rotator_tb;

  localparam int MAX_CYCLES  = 20000;
  localparam int MAX_SAMPLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic               in_valid;
  logic               in_first;
  logic [31:0]        in_phase;
  logic [31:0]        in_inc;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic [7:0]         in_side;
  logic               out_valid;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic [7:0]         out_side;

  pwe_rotator #(
    .SIDE_W (8)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_phase  (in_phase),
    .in_inc    (in_inc),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_side   (in_side),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_side  (out_side)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [127:0] stimulus [MAX_CYCLES];
  logic [63:0]  expected [MAX_SAMPLES];
  logic [31:0]  counts   [2];
  string        folder;
  int           cycles;
  int           samples;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/pwe_rotator";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    cycles  = int'(counts[0]);
    samples = int'(counts[1]);
  end

  // -------------------------------------------------------------------------
  // Drive and check
  // -------------------------------------------------------------------------

  int received = 0;
  int errors   = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= samples) begin
        $display("ERROR extra output %h %h", out_re, out_im);
        errors++;
      end else if ({out_side, out_re, out_im} != expected[received][39:0]) begin
        if (errors < 10) begin
          $display("ERROR sample %0d: got side %h I %0d Q %0d, expected side %h I %0d Q %0d",
                   received, out_side, out_re, out_im, expected[received][39:32],
                   $signed(expected[received][31:16]), $signed(expected[received][15:0]));
        end
        errors++;
      end
      received++;
    end
  end

  initial begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_phase = '0;
    in_inc   = '0;
    in_re    = '0;
    in_im    = '0;
    in_side  = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int c = 0; c < cycles; c++) begin
      in_first <= stimulus[c][121];
      in_valid <= stimulus[c][120];
      in_side  <= stimulus[c][119:112];
      in_phase <= stimulus[c][111:80];
      in_inc   <= stimulus[c][79:48];
      in_re    <= stimulus[c][31:16];
      in_im    <= stimulus[c][15:0];
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_first <= 1'b0;
    repeat (10) @(posedge clk);
    if (samples == 0 || received != samples) begin
      $display("ERROR %0d outputs, expected %0d", received, samples);
      errors++;
    end
    $display("%0d samples checked, %0d errors", received, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
