// ===========================================================================
// pwe_sram_scan_tb.sv : memory wrappers held idle in shift mode
// ===========================================================================

module pwe_sram_scan_tb;

  localparam int CYCLES = 40_000;

  logic clk       = 1'b0;
  logic scan_mode = 1'b0;
  int   errors    = 0;

  always #1 clk = ~clk;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  // -------------------------------------------------------------------------
  // Wrappers
  // -------------------------------------------------------------------------

  logic         sp_ce;
  logic         sp_we;
  logic [7:0]   sp_addr;
  logic [127:0] sp_wdata;
  logic [127:0] sp_rdata;

  pwe_sram_sp #(
    .WORDS (256),
    .BITS  (128)
  ) u_sp (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (sp_ce),
    .we        (sp_we),
    .addr      (sp_addr),
    .wdata     (sp_wdata),
    .rdata     (sp_rdata)
  );

  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic        rf_ren;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata;

  pwe_sram_rf #(
    .WORDS (128),
    .BITS  (64)
  ) u_rf (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wen       (rf_wen),
    .waddr     (rf_waddr),
    .wdata     (rf_wdata),
    .ren       (rf_ren),
    .raddr     (rf_raddr),
    .rdata     (rf_rdata)
  );

  // -------------------------------------------------------------------------
  // Reference contents and read data
  // -------------------------------------------------------------------------

  logic [127:0] sp_model [256];
  logic [63:0]  rf_model [128];
  logic [127:0] sp_expected;
  logic [63:0]  rf_expected;
  bit           sp_known = 1'b0;
  bit           rf_known = 1'b0;
  int           shift_cycles = 0;
  int           shift_requests = 0;
  int           functional_reads = 0;

  // The model takes the request that stood at the edge, and only outside shift mode.
  always @(posedge clk) begin
    logic         sp_ce_now;
    logic         sp_we_now;
    logic [7:0]   sp_addr_now;
    logic [127:0] sp_wdata_now;
    logic         rf_wen_now;
    logic [6:0]   rf_waddr_now;
    logic [63:0]  rf_wdata_now;
    logic         rf_ren_now;
    logic [6:0]   rf_raddr_now;

    sp_ce_now    = sp_ce;
    sp_we_now    = sp_we;
    sp_addr_now  = sp_addr;
    sp_wdata_now = sp_wdata;
    rf_wen_now   = rf_wen;
    rf_waddr_now = rf_waddr;
    rf_wdata_now = rf_wdata;
    rf_ren_now   = rf_ren;
    rf_raddr_now = rf_raddr;
    if (scan_mode) begin
      shift_cycles++;
      if (sp_ce_now || rf_wen_now || rf_ren_now) begin
        shift_requests++;
      end
    end else begin
      if (sp_ce_now) begin
        sp_expected = sp_model[sp_addr_now];
        sp_known    = 1'b1;
        if (sp_we_now) begin
          sp_model[sp_addr_now] = sp_wdata_now;
        end
      end
      // a read of the address written in the same cycle is undefined
      if (rf_ren_now) begin
        rf_expected = (rf_wen_now && rf_waddr_now == rf_raddr_now) ? 'x : rf_model[rf_raddr_now];
        rf_known    = 1'b1;
      end
      if (rf_wen_now) begin
        rf_model[rf_waddr_now] = rf_wdata_now;
      end
    end
  end

  // read data holds its last word through shift mode
  always @(negedge clk) begin
    if (sp_known && sp_rdata !== sp_expected) begin
      fail($sformatf("single-port read data %h, expected %h", sp_rdata, sp_expected));
    end
    if (rf_known && rf_rdata !== rf_expected) begin
      fail($sformatf("register file read data %h, expected %h", rf_rdata, rf_expected));
    end
    if (!scan_mode && (sp_known || rf_known)) begin
      functional_reads++;
    end
  end

  task automatic compare_contents();
    for (int a = 0; a < 256; a++) begin
      if (u_sp.g_wide.u_macro.memory[a] !== sp_model[a]) begin
        fail($sformatf("single-port word %0d differs", a));
      end
    end
    for (int a = 0; a < 128; a++) begin
      if (u_rf.g_128x64.u_macro.memory[a] !== rf_model[a]) begin
        fail($sformatf("register file word %0d differs", a));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Requests
  // -------------------------------------------------------------------------

  // new requests just after each rising edge, with writes and reads on every address
  task automatic request(input int write_share);
    sp_ce    = $urandom_range(0, 3) != 0;
    sp_we    = $urandom_range(0, 99) < write_share;
    sp_addr  = 8'($urandom);
    sp_wdata = {$urandom, $urandom, $urandom, $urandom};
    rf_wen   = $urandom_range(0, 99) < write_share;
    rf_waddr = 7'($urandom);
    rf_wdata = {$urandom, $urandom};
    rf_ren   = $urandom_range(0, 3) != 0;
    rf_raddr = 7'($urandom);
  endtask

  task automatic cycles(input int count, input int write_share);
    repeat (count) begin
      @(posedge clk);
      #0.2;
      request(write_share);
    end
  endtask

  // scan_mode changes while the clock is low, as the test protocol requires
  task automatic set_mode(input logic mode);
    @(negedge clk);
    #0.5;
    scan_mode = mode;
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // fill both memories outside shift mode
    sp_ce = 1'b0;
    rf_wen = 1'b0;
    rf_ren = 1'b0;
    for (int a = 0; a < 256; a++) begin
      @(posedge clk);
      #0.2;
      sp_ce    = 1'b1;
      sp_we    = 1'b1;
      sp_addr  = 8'(a);
      sp_wdata = {$urandom, $urandom, $urandom, $urandom};
      rf_wen   = a < 128;
      rf_waddr = 7'(a);
      rf_wdata = {$urandom, $urandom};
    end
    cycles(CYCLES / 4, 30);

    // shift mode entered and left with requests standing in every cycle, the edge cycles included
    for (int round = 0; round < 40; round++) begin
      set_mode(1'b1);
      cycles($urandom_range(1, CYCLES / 100), 50);
      set_mode(1'b0);
      cycles($urandom_range(1, CYCLES / 100), 30);
    end
    compare_contents();

    $display("shift cycles %0d, of them with a request standing %0d, functional reads checked %0d",
             shift_cycles, shift_requests, functional_reads);
    if (shift_cycles < 1000 || shift_requests * 10 < shift_cycles * 9 || functional_reads < 10_000) begin
      fail("too few cycles of each kind");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
