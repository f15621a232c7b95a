// ===========================================================================
// pwe_tb_memcheck.sv : enabled setup and hold of the ring memories
// ===========================================================================

// The ring memories' timing checks in the SDF hold every input to its window on every clock edge. The
// write data comes from the sample register and changes on edges where the memory neither reads nor
// writes, so in timed runs of the routed netlist these checks stand in for the enabled ones below:
// ce_in on every edge, we_in and addr_in on edges with ce_in high, and wd_in on write edges.
module pwe_ring_check (
  input logic         clk,
  input logic         ce,
  input logic         we,
  input logic [7:0]   addr,
  input logic [127:0] wd
);

  realtime control_change = -1.0e9;
  realtime access_change  = -1.0e9;
  realtime data_change    = -1.0e9;
  realtime last_edge      = -1.0e9;
  logic    edge_read;
  logic    edge_write;
  int      accesses;
  int      misses;

  task automatic miss(input string what);
    misses++;
    if (misses <= 5) begin
      $display("MEMCHECK FAIL %0.3f ns: %m: %s", $realtime, what);
    end
  endtask

  initial begin
    edge_read  = 1'b0;
    edge_write = 1'b0;
    accesses   = 0;
    misses     = 0;
  end

  always @(ce) begin
    control_change = $realtime;
    if ($realtime - last_edge < pwe_tb_memcheck.hold_ns) miss("ce_in inside the hold window");
  end

  always @(we or addr) begin
    access_change = $realtime;
    if (edge_read && $realtime - last_edge < pwe_tb_memcheck.hold_ns) miss("we_in or addr_in inside the hold window");
  end

  always @(wd) begin
    data_change = $realtime;
    if (edge_write && $realtime - last_edge < pwe_tb_memcheck.hold_ns) miss("wd_in inside the hold window");
  end

  always @(posedge clk) begin
    last_edge  = $realtime;
    edge_read  = ce === 1'b1;
    edge_write = ce === 1'b1 && we === 1'b1;
    if ($realtime - control_change < pwe_tb_memcheck.setup_ns) miss("ce_in inside the setup window");
    if (edge_read) begin
      accesses++;
      if ($realtime - access_change < pwe_tb_memcheck.setup_ns) miss("we_in or addr_in inside the setup window");
    end
    if (edge_write && $realtime - data_change < pwe_tb_memcheck.setup_ns) miss("wd_in inside the setup window");
  end

  final begin
    $display("MEMCHECK %m: %0d accesses, %0d misses", accesses, misses);
  end

endmodule

module pwe_tb_memcheck;

  // setup and hold of the memories' Liberty, 50 ps
  real setup_ns;
  real hold_ns;

  initial begin
    if (!$value$plusargs("memcheck_setup_ns=%f", setup_ns)) setup_ns = 0.050;
    if (!$value$plusargs("memcheck_hold_ns=%f", hold_ns)) hold_ns = 0.050;
  end

  pwe_ring_check u_ring_0 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[0].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[0].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[0].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[0].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[0].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_1 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[1].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[1].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[1].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[1].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[1].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_2 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[2].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[2].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[2].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[2].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[2].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_3 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[3].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[3].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[3].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[3].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[3].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_4 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[4].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[4].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[4].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[4].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[4].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_5 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[5].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[5].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[5].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[5].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[5].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_6 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[6].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[6].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[6].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[6].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[6].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_7 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[7].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[7].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[7].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[7].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[7].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_8 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[8].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[8].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[8].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[8].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[8].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_9 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[9].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[9].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[9].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[9].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[9].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_10 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[10].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[10].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[10].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[10].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[10].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_11 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[11].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[11].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[11].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[11].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[11].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_12 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[12].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[12].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[12].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[12].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[12].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_13 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[13].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[13].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[13].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[13].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[13].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_14 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[14].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[14].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[14].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[14].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[14].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_15 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[15].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[15].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[15].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[15].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[15].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_16 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[16].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[16].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[16].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[16].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[16].u_sram.g_wide.u_macro .wd_in));
  pwe_ring_check u_ring_17 (.clk(pwe_tb.dut.u_layout.\u_ring.g_macro[17].u_sram.g_wide.u_macro .clk), .ce(pwe_tb.dut.u_layout.\u_ring.g_macro[17].u_sram.g_wide.u_macro .ce_in), .we(pwe_tb.dut.u_layout.\u_ring.g_macro[17].u_sram.g_wide.u_macro .we_in), .addr(pwe_tb.dut.u_layout.\u_ring.g_macro[17].u_sram.g_wide.u_macro .addr_in),
                            .wd(pwe_tb.dut.u_layout.\u_ring.g_macro[17].u_sram.g_wide.u_macro .wd_in));

endmodule
