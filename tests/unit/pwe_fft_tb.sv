// ===========================================================================
// pwe_fft_tb.sv : FFT against the reference model with random stalls
// ===========================================================================

module pwe_fft_tb;
  import pwe_pkg::*;

  localparam int LATENCY = 1045;
  localparam int MAX_IN  = 20000;
  localparam int MAX_OUT = 16384;

  logic                  clk;
  logic                  rst_n = 1'b0;
  logic                  in_advance = 1'b0;
  logic                  in_start = 1'b0;
  frame_tag_t            in_tag = '0;
  logic signed [15:0]    in_re = '0;
  logic signed [15:0]    in_im = '0;
  logic                  out_valid;
  logic [9:0]            out_index;
  frame_tag_t            out_tag;
  logic signed [Y_W-1:0] out_re;
  logic signed [Y_W-1:0] out_im;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  pwe_fft u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .in_advance (in_advance),
    .in_start   (in_start),
    .in_tag     (in_tag),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_valid  (out_valid),
    .out_index  (out_index),
    .out_tag    (out_tag),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------

  logic [47:0] stimulus [MAX_IN];
  logic [63:0] expected [MAX_OUT];
  int          in_count;
  int          out_count;

  task automatic load(input string folder);
    int fd;
    int start;
    int tag;
    int re;
    int im;
    fd = $fopen({folder, "/fft_in.txt"}, "r");
    if (fd == 0) begin
      $display("cannot open %s/fft_in.txt", folder);
      $display("UNIT FAIL");
      $finish;
    end
    in_count = 0;
    while ($fscanf(fd, "%h %h %h %h", start, tag, re, im) == 4) begin
      stimulus[in_count] = {8'(start), 8'(tag), 16'(re), 16'(im)};
      in_count++;
    end
    $fclose(fd);
    fd = $fopen({folder, "/fft_expect.txt"}, "r");
    if (fd == 0) begin
      $display("cannot open %s/fft_expect.txt", folder);
      $display("UNIT FAIL");
      $finish;
    end
    out_count = 0;
    while ($fscanf(fd, "%h %h %h %h", tag, start, re, im) == 4) begin
      expected[out_count] = {6'(tag), 10'(start), 2'b00, 22'(re), 2'b00, 22'(im)};
      out_count++;
    end
    $fclose(fd);
  endtask

  // ------------------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------------------

  int      seen;
  int      errors;
  longint  advances;
  longint  last_advance;
  longint  loaded;
  logic    advance_given;
  longint  starts [$];

  // The FFT registers its inputs, so an advance loads the outputs one cycle
  // after it is given and they show in the cycle after that.
  always @(posedge clk) begin
    if (out_valid) begin
      if (out_index == 10'd0) begin
        if (starts.size() == 0) begin
          errors++;
          $display("output frame without a real start");
        end else if (last_advance - starts[0] != longint'(LATENCY)) begin
          errors++;
          $display("latency %0d advances", last_advance - starts[0]);
        end
        if (starts.size() != 0) begin
          void'(starts.pop_front());
        end
      end
      if (seen >= out_count) begin
        errors++;
        if (errors < 10) begin
          $display("extra output %0d", out_index);
        end
      end else if (out_tag !== expected[seen][63:58] || out_index !== expected[seen][57:48]
                   || out_re !== expected[seen][45:24] || out_im !== expected[seen][21:0]) begin
        errors++;
        if (errors < 10) begin
          $display("output %0d: tag %h index %0d (%0d, %0d), expected tag %h index %0d (%0d, %0d)",
                   seen, out_tag, out_index, out_re, out_im, expected[seen][63:58],
                   expected[seen][57:48], $signed(expected[seen][45:24]),
                   $signed(expected[seen][21:0]));
        end
      end
      seen++;
    end
    if (in_advance && in_start && in_tag.real_frame) begin
      starts.push_back(advances);
    end
    if (advance_given) begin
      last_advance = loaded;
      loaded++;
    end
    if (in_advance) begin
      advances++;
    end
    advance_given = in_advance;
  end

  // ------------------------------------------------------------------------
  // Stimulus with random stalls
  // ------------------------------------------------------------------------

  string folder;
  int    seed;
  int    gap;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/fft";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load(folder);
    $display("%0d advances and %0d expected outputs from %s", in_count, out_count, folder);
    seen          = 0;
    errors        = 0;
    advances      = 0;
    loaded        = 0;
    advance_given = 1'b0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int i = 0; i < in_count; i++) begin
      // stalls: mostly none, some short, a few long
      gap = $urandom_range(0, 99);
      if (gap < 55) begin
        gap = 0;
      end else if (gap < 97) begin
        gap = $urandom_range(1, 3);
      end else begin
        gap = $urandom_range(10, 60);
      end
      repeat (gap) @(posedge clk);
      in_advance <= 1'b1;
      in_start   <= stimulus[i][40];
      in_tag     <= stimulus[i][37:32];
      in_re      <= stimulus[i][31:16];
      in_im      <= stimulus[i][15:0];
      @(posedge clk);
      in_advance <= 1'b0;
      in_start   <= 1'b0;
      in_re      <= 'x;
      in_im      <= 'x;
    end
    repeat (12) @(posedge clk);

    if (seen != out_count) begin
      errors++;
      $display("%0d outputs of %0d expected", seen, out_count);
    end
    $display("%0d advances, %0d outputs checked, %0d errors", advances, seen, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
