// ===========================================================================
// pwe_tb_trace.sv : port transaction trace of a testbench run
// ===========================================================================

module pwe_tb_trace;

  // -------------------------------------------------------------------------
  // AXI4-Lite and cfg_irq, on the testbench's clk_cfg edges
  // -------------------------------------------------------------------------

  // The testbench samples the outputs half a clk_core period ahead of each
  // clk_cfg edge and holds its own inputs until after the edge, so both are
  // read here on the edge itself.
  int unsigned cfg_edge = 0;
  logic        irq_seen = 1'bx;

  always @(posedge pwe_tb.clk_core) begin
    if (pwe_tb.phase_q) begin
      cfg_edge++;
      if (pwe_tb.s_aw_hs)
        $display("TRACE %0d AW %h %h %h", cfg_edge, pwe_tb.axi_awaddr, pwe_tb.axi_wdata, pwe_tb.axi_wstrb);
      if (pwe_tb.s_b_hs)
        $display("TRACE %0d B %0d", cfg_edge, pwe_tb.s.bresp);
      if (pwe_tb.s_ar_hs)
        $display("TRACE %0d AR %h", cfg_edge, pwe_tb.axi_araddr);
      if (pwe_tb.s_r_hs)
        $display("TRACE %0d R %h %0d", cfg_edge, pwe_tb.s.rdata, pwe_tb.s.rresp);
      if (pwe_tb.s.irq !== irq_seen)
        $display("TRACE %0d IRQ %b", cfg_edge, pwe_tb.s.irq);
      irq_seen = pwe_tb.s.irq;
    end
  end

  // -------------------------------------------------------------------------
  // Hand-off words, as the link model takes them
  // -------------------------------------------------------------------------

  int unsigned dmd_edge = 0;

  always @(negedge pwe_tb.clk_dmd) begin
    dmd_edge++;
    if (pwe_tb.rst_dmd_n && pwe_tb.ho_valid === 1'b1 && pwe_tb.ho_ready === 1'b1)
      $display("TRACE %0d HO %b%b %h", dmd_edge, pwe_tb.ho_first, pwe_tb.ho_last, pwe_tb.ho_data);
  end

  // -------------------------------------------------------------------------
  // Reset assertion, in ps
  // -------------------------------------------------------------------------

  always @(negedge pwe_tb.rst_core_n or negedge pwe_tb.rst_cfg_n or negedge pwe_tb.rst_rx_n or
           negedge pwe_tb.rst_dmd_n)
    $display("RESET %0d", longint'($realtime * 1000.0));

endmodule
