// ===========================================================================
// pwe_scan_tb.sv : scan shift test of the stitched netlist
// ===========================================================================

`timescale 1ns/1ps

module pwe_scan_tb;

  // CHAIN_COUNT, CHAIN_LENGTH and CHAIN_INVERTED, written from the chain report
  `include "pwe_scan_chains.svh"

  localparam time SCAN_PERIOD = 10ns;
  localparam int  EXTRA_BITS  = 16;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic         clk_core;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         clk_rx;
  logic         rst_rx_n;
  logic [127:0] rx_data;
  logic         rx_valid;
  logic         rx_last;
  logic         clk_dmd;
  logic         rst_dmd_n;
  logic [127:0] ho_data;
  logic         ho_valid;
  logic         ho_first;
  logic         ho_last;
  logic         ho_ready;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         cfg_irq;
  logic         cfg_phase;
  logic         clk_scan;
  logic         scan_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  pwe dut (.*);

  // -------------------------------------------------------------------------
  // Shift one pattern through every chain
  // -------------------------------------------------------------------------

  // Each chain gets its own random stream. After n rising edges of clk_scan the output of a chain of length L
  // must equal the bit shifted in at edge n - L, inverted when the chain holds an odd number of inversions.
  // The stream is as long as the longest chain plus a margin, so every chain is filled and read back whole.
  task automatic shift_chains(input string phase, inout int failures);
    int longest;
    int cycles;
    bit sent [CHAIN_COUNT][$];
    int compared   [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int unknowns   [CHAIN_COUNT];
    int first_bad  [CHAIN_COUNT];

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
    end
    cycles = 2 * longest + EXTRA_BITS;

    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        bit value;

        if (edge_count >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = edge_count;
          end else if (scan_out[chain] != (sent[chain][edge_count - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = edge_count;
          end
        end

        value = 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end

      #(SCAN_PERIOD / 2) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2) clk_scan = 1'b0;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string verdict;

      verdict = (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] > 0) ? "ok" : "FAIL";
      if (verdict != "ok") failures++;
      $display("%-16s chain %2d  length %5d  inverted %0d  compared %5d  mismatches %5d  unknown %5d  first bad %5d  %s",
               phase, chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], compared[chain], mismatches[chain],
               unknowns[chain], first_bad[chain], verdict);
    end
  endtask

  // -------------------------------------------------------------------------
  // Test
  // -------------------------------------------------------------------------

  // Shift mode: scan_mode and scan_en high before clk_scan starts, functional clocks stopped low and every
  // functional input quiet. The chains are shifted once with the reset pins released and once with them
  // asserted, since scan_mode must hold every synchronized reset inactive. A third pass holds the functional
  // clocks high, which the root muxes must keep off every tree.
  initial begin
    int failures;

    failures    = 0;
    clk_core    = 1'b0;
    clk_rx      = 1'b0;
    clk_dmd     = 1'b0;
    clk_scan    = 1'b0;
    rst_core_n  = 1'b1;
    rst_cfg_n   = 1'b1;
    rst_rx_n    = 1'b1;
    rst_dmd_n   = 1'b1;
    rx_data     = '0;
    rx_valid    = 1'b0;
    rx_last     = 1'b0;
    ho_ready    = 1'b0;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    scan_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;

    #(SCAN_PERIOD);
    shift_chains("resets released", failures);

    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_rx_n   = 1'b0;
    rst_dmd_n  = 1'b0;
    #(SCAN_PERIOD);
    shift_chains("resets asserted", failures);

    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_rx_n   = 1'b1;
    rst_dmd_n  = 1'b1;
    clk_core   = 1'b1;
    clk_rx     = 1'b1;
    clk_dmd    = 1'b1;
    #(SCAN_PERIOD);
    shift_chains("clocks held high", failures);

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, three patterns each", CHAIN_COUNT);
    end else begin
      $display("SCAN FAIL: %0d chain checks failed", failures);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
