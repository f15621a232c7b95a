// ===========================================================================
// pwe_ho_valid_reset_tb.sv : ho_valid through short demodulator reset pulses
// ===========================================================================

`timescale 1ps / 1ps

module pwe_ho_valid_reset_tb;

  localparam realtime CORE_PERIOD = 709.22;
  localparam realtime RX_PERIOD   = 32552.08;
  localparam realtime DMD_PERIOD  = 1017.25;
  localparam time     CLEAR_PATH  = 779;
  localparam time     POLL_STEP   = 10;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_rx   = 1'b0;
  logic clk_dmd  = 1'b0;

  // edges placed from the start, so the rounding to 1 ps does not add up
  task automatic run_clock(ref logic clock, input realtime period, input realtime offset);
    realtime next_edge;
    next_edge = offset;
    forever begin
      #(next_edge - $realtime);
      clock = ~clock;
      next_edge += period / 2.0;
    end
  endtask

  initial run_clock(clk_core, CORE_PERIOD, 300.0);
  initial run_clock(clk_rx, RX_PERIOD, 1100.0);
  initial run_clock(clk_dmd, DMD_PERIOD, 431.0);

  // -------------------------------------------------------------------------
  // Block under test
  // -------------------------------------------------------------------------

  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic         rst_rx_n   = 1'b0;
  logic         rst_dmd_n  = 1'b0;
  logic [127:0] ho_data;
  logic         ho_valid;
  logic         ho_first;
  logic         ho_last;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         cfg_irq;
  logic         cfg_phase;
  logic [11:0]  scan_out;

  pwe dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .clk_rx      (clk_rx),
    .rst_rx_n    (rst_rx_n),
    .rx_data     (128'd0),
    .rx_valid    (1'b0),
    .rx_last     (1'b0),
    .clk_dmd     (clk_dmd),
    .rst_dmd_n   (rst_dmd_n),
    .ho_data     (ho_data),
    .ho_valid    (ho_valid),
    .ho_first    (ho_first),
    .ho_last     (ho_last),
    .ho_ready    (1'b1),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .cfg_irq     (cfg_irq),
    .cfg_phase   (cfg_phase),
    .clk_scan    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'd0),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Output register flag with its reset delay
  // -------------------------------------------------------------------------

  // Zero-delay RTL clears the output register together with the
  // synchronizer. On the layout the clear reaches the register 779 ps later
  // at SS, so the register flag is driven from here: high while a word is
  // presented, low from 779 ps after the synchronized reset falls.
  logic word_presented = 1'b0;

  always @(negedge dut.rst_dmd_sync_n) begin
    word_presented <= #CLEAR_PATH 1'b0;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int  errors;
  int  pulses;
  int  failed_pulses;
  bit  in_reset;
  bit  pulse_failed;
  time reset_fall;
  time reset_rise;

  task automatic fail(input string message);
    errors++;
    pulse_failed = 1'b1;
    if (errors <= 40) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // from the fall of rst_dmd_n until the synchronized reset is released
  always @(posedge dut.rst_dmd_sync_n) begin
    in_reset = 1'b0;
  end

  always @(ho_valid) begin
    if (in_reset && ho_valid !== 1'b0) begin
      fail($sformatf("ho_valid %b %0d ps after rst_dmd_n fell (pin rose at %0d ps), clk_dmd logic in reset",
                     ho_valid, $time - reset_fall, reset_rise - reset_fall));
    end
  end

  initial begin
    forever begin
      @(posedge in_reset);
      #1;
      while (in_reset) begin
        if (ho_valid !== 1'b0) begin
          fail($sformatf("ho_valid %b %0d ps after rst_dmd_n fell, clk_dmd logic in reset",
                         ho_valid, $time - reset_fall));
        end
        #(POLL_STEP);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic dmd_cycles(input int count);
    repeat (count) @(posedge clk_dmd);
  endtask

  // one word presented, then a reset pulse of the given length that falls
  // the given time after a clk_dmd edge
  task automatic reset_pulse(input time phase, input time length);
    pulses++;
    pulse_failed   = 1'b0;
    word_presented = 1'b1;
    dmd_cycles(4);
    if (ho_valid !== 1'b1 || dut.rst_dmd_sync_n !== 1'b1) begin
      fail($sformatf("no word presented before the pulse: ho_valid %b, rst_dmd_sync_n %b",
                     ho_valid, dut.rst_dmd_sync_n));
    end

    @(posedge clk_dmd);
    #(phase);
    reset_fall = $time;
    reset_rise = $time + length;
    in_reset   = 1'b1;
    rst_dmd_n  = 1'b0;
    #(length);
    rst_dmd_n = 1'b1;

    // released on the second clk_dmd edge after the rise
    dmd_cycles(3);
    if (in_reset) begin
      fail("synchronized demodulator reset not released three clk_dmd edges after the pulse");
      in_reset = 1'b0;
    end
    if (word_presented !== 1'b0) begin
      fail("register flag not cleared by the reset");
    end
    dmd_cycles(2);
    if (ho_valid !== 1'b0) begin
      fail($sformatf("ho_valid %b after the reset with no word loaded", ho_valid));
    end
    if (pulse_failed) begin
      failed_pulses++;
      $display("pulse of %0d ps at %0d ps after a clk_dmd edge: ho_valid not held low", length, phase);
    end
  endtask

  time lengths [] = '{50, 100, 200, 300, 450, 600, 700, 778, 780, 900, 1017, 1500, 2000, 3000};

  initial begin
    errors        = 0;
    pulses        = 0;
    failed_pulses = 0;
    in_reset      = 1'b0;

    // every reset released, the others held high from here on
    repeat (20) @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_rx_n   = 1'b1;
    rst_dmd_n  = 1'b1;
    repeat (60) @(posedge clk_core);

    // nothing presented after the resets
    if (ho_valid !== 1'b0) begin
      fail($sformatf("ho_valid %b after the resets", ho_valid));
    end

    force dut.ho_valid_reg = word_presented;

    // pulse lengths against phases over one clk_dmd period
    foreach (lengths[length_index]) begin
      for (time phase = 0; phase < 1017; phase += 73) begin
        reset_pulse(phase, lengths[length_index]);
      end
    end

    release dut.ho_valid_reg;
    dmd_cycles(4);
    if (ho_valid !== 1'b0) begin
      fail($sformatf("ho_valid %b with the register flag released", ho_valid));
    end

    $display("%0d reset pulses, %0d with ho_valid high while the clk_dmd logic was in reset",
             pulses, failed_pulses);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50_000_000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
