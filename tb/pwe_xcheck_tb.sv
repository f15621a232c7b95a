// ===========================================================================
// pwe_xcheck_tb.sv : four-state check of the outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module pwe_xcheck_tb;

  localparam real CORE_PERIOD = 0.70922;
  localparam real RX_PERIOD   = 32.55208;
  localparam real DMD_PERIOD  = 1.01725;
  localparam int  RUN_CYCLES  = 400;
  localparam int  MAX_PRINTS  = 20;

  // =========================================================================
  // Design and stimulus
  // =========================================================================

  // Every input starts unknown. Data inputs stay unknown whenever their valid is low.
  logic         clk_core;
  logic         clk_rx;
  logic         clk_dmd;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_rx_n;
  logic         rst_dmd_n;
  logic         scan_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [127:0] rx_data;
  logic         rx_valid;
  logic         rx_last;
  logic         ho_ready;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_rready;

  wire  [127:0] ho_data;
  wire          ho_valid;
  wire          ho_first;
  wire          ho_last;
  wire          axi_awready;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  wire          cfg_irq;
  wire          cfg_phase;
  wire  [11:0]  scan_out;

  pwe dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .clk_rx      (clk_rx),
    .rst_rx_n    (rst_rx_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_last     (rx_last),
    .clk_dmd     (clk_dmd),
    .rst_dmd_n   (rst_dmd_n),
    .ho_data     (ho_data),
    .ho_valid    (ho_valid),
    .ho_first    (ho_first),
    .ho_last     (ho_last),
    .ho_ready    (ho_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .cfg_irq     (cfg_irq),
    .cfg_phase   (cfg_phase),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Output checks
  // =========================================================================

  bit checking = 1'b0;
  int failures = 0;
  int samples  = 0;

  function automatic void fail(string name, logic [127:0] value);
    failures++;
    if (failures <= MAX_PRINTS)
      $display("XCHECK %0.3f ns: %s is %h", $realtime, name, value);
  endfunction

  function automatic void check_outputs();
    samples++;
    if ($isunknown(ho_valid))    fail("ho_valid", ho_valid);
    if ($isunknown(ho_first))    fail("ho_first", ho_first);
    if ($isunknown(ho_last))     fail("ho_last", ho_last);
    if ($isunknown(axi_awready)) fail("axi_awready", axi_awready);
    if ($isunknown(axi_wready))  fail("axi_wready", axi_wready);
    if ($isunknown(axi_bvalid))  fail("axi_bvalid", axi_bvalid);
    if ($isunknown(axi_bresp))   fail("axi_bresp", axi_bresp);
    if ($isunknown(axi_arready)) fail("axi_arready", axi_arready);
    if ($isunknown(axi_rvalid))  fail("axi_rvalid", axi_rvalid);
    if ($isunknown(axi_rresp))   fail("axi_rresp", axi_rresp);
    if ($isunknown(cfg_irq))     fail("cfg_irq", cfg_irq);
    if ($isunknown(cfg_phase))   fail("cfg_phase", cfg_phase);
    if ($isunknown(scan_out))    fail("scan_out", scan_out);
    if (ho_valid === 1'b1 && $isunknown(ho_data))
      fail("ho_data with ho_valid", ho_data);
    if (axi_rvalid === 1'b1 && $isunknown(axi_rdata))
      fail("axi_rdata with axi_rvalid", axi_rdata);
  endfunction

  // Outputs are sampled mid-cycle of both fast clocks, clear of the edges that move them.
  always @(negedge clk_core)
    if (checking)
      check_outputs();

  always @(negedge clk_dmd)
    if (checking)
      check_outputs();

  // =========================================================================
  // Clocks
  // =========================================================================

  task automatic run_clock(ref logic clk, input real period, input real offset);
    #(offset);
    clk = 1'b0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // =========================================================================
  // Register accesses, only to see the response channels settle
  // =========================================================================

  int read_responses  = 0;
  int write_responses = 0;

  always @(negedge clk_core) begin
    if (axi_rvalid === 1'b1)
      read_responses++;
    if (axi_bvalid === 1'b1)
      write_responses++;
  end

  // Returns at the clk_core falling edge before a rising clk_cfg edge, where the port's inputs and outputs are
  // stable for that edge.
  task automatic before_cfg_edge();
    int waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (cfg_phase !== 1'b1 && waited < 16);
    if (cfg_phase !== 1'b1)
      fail("cfg_phase never rose", cfg_phase);
  endtask

  task automatic wait_response(ref int count, input int previous, input string name);
    int waited = 0;
    while (count == previous && waited < 64) begin
      @(negedge clk_core);
      waited++;
    end
    if (count == previous)
      fail({name, " never rose"}, 1'b0);
  endtask

  // Requests are driven at clk_core falling edges. A change at a rising edge would race the divided clock,
  // which rises in the same time step.
  task automatic axi_read(logic [11:0] address);
    int previous = read_responses;
    bit accepted;
    int waited = 0;
    before_cfg_edge();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do begin
      accepted = axi_arready === 1'b1;
      before_cfg_edge();
      waited++;
    end while (!accepted && waited < 64);
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    wait_response(read_responses, previous, "axi_rvalid");
    core_cycles(8);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int previous = write_responses;
    bit accepted;
    int waited = 0;
    before_cfg_edge();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    do begin
      accepted = axi_awready === 1'b1 && axi_wready === 1'b1;
      before_cfg_edge();
      waited++;
    end while (!accepted && waited < 64);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = 'x;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    wait_response(write_responses, previous, "axi_bvalid");
    core_cycles(8);
  endtask

  // Held over two receive clock edges, so that the slowest synchronizer sees it.
  task automatic pulse_reset(ref logic rst_n);
    rst_n = 1'b0;
    repeat (2) @(posedge clk_rx);
    rst_n = 1'b1;
    repeat (3) @(posedge clk_rx);
    core_cycles(16);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    // power up unknown for a few ns
    #5.0;

    // functional mode, links idle, every reset asserted
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    clk_scan    = 1'b0;
    rx_valid    = 1'b0;
    rx_last     = 1'bx;
    ho_ready    = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    rst_core_n  = 1'b0;
    rst_cfg_n   = 1'b0;
    rst_rx_n    = 1'b0;
    rst_dmd_n   = 1'b0;

    fork
      run_clock(clk_core, CORE_PERIOD, 0.0);
      run_clock(clk_dmd, DMD_PERIOD, 0.3);
      run_clock(clk_rx, RX_PERIOD, 1.1);
    join_none

    // Outputs must be known once the resets have acted, and while they are held.
    #(2.0 * RX_PERIOD);
    checking = 1'b1;

    // release the resets apart
    #(1.5 * RX_PERIOD);
    rst_cfg_n = 1'b1;
    core_cycles(3);
    rst_core_n = 1'b1;
    core_cycles(3);
    rst_dmd_n = 1'b1;
    @(posedge clk_rx);
    rst_rx_n = 1'b1;

    repeat (3) @(posedge clk_rx);
    core_cycles(RUN_CYCLES / 2);
    axi_read(12'h000);
    axi_write(12'h010, 32'h0000_007F);
    axi_read(12'h008);
    core_cycles(RUN_CYCLES / 2);

    // each reset alone
    pulse_reset(rst_cfg_n);
    pulse_reset(rst_core_n);
    pulse_reset(rst_dmd_n);
    pulse_reset(rst_rx_n);
    axi_read(12'h008);
    core_cycles(RUN_CYCLES / 4);

    $display("XCHECK %0d samples of the outputs, %0d unknown", samples, failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20000.0;
    $display("XCHECK FAIL: the run did not finish");
    $finish;
  end

endmodule
