// ===========================================================================
// pwe_tb_skew.sv : read pointer skew of a core reset, RTL only
// ===========================================================================

// A second top beside pwe_tb in RTL runs of reset_crossing. On the routed
// netlist of release 1.0 the core reset cleared the bits of the hand-off read
// pointer and of the write pointer synchronizer at slightly different times,
// and the pointer compare of the clk_dmd side pulsed unequal. A zero-delay
// simulation clears them together. Inside the bench's window the read
// pointer is therefore held at its value from before the reset for a little
// longer than one clk_dmd period after the reset reaches the clk_dmd side,
// so that the compare stays unequal across a clk_dmd edge, and then cleared.
// The names used here exist in the RTL of releases 1.0 and 1.1 but in no
// netlist, so this module is never compiled with a netlist.
module pwe_tb_skew;

  logic [3:0] held_pointer = '0;
  bit         holding      = 1'b0;
  int         held_edges   = 0;

  always @(posedge pwe_tb.clk_dmd) begin
    if (holding)
      held_edges++;
  end

  // The value is read before the reset's own update of the pointer lands.
  always @(negedge pwe_tb.dut.u_handoff.fifo_dmd_rst_n) begin
    if (pwe_tb.skew_window) begin
      held_pointer = pwe_tb.dut.u_handoff.fetch_ptr;
      force pwe_tb.dut.u_handoff.fetch_ptr = held_pointer;
      held_edges = 0;
      holding = 1'b1;
      #(1.1 * pwe_tb.dmd_period);
      holding = 1'b0;
      force pwe_tb.dut.u_handoff.fetch_ptr = '0;
      release pwe_tb.dut.u_handoff.fetch_ptr;
      pwe_tb.skew_injections++;
      pwe_tb.skew_held = held_pointer;
      pwe_tb.note($sformatf("read pointer held at %0d for %0d clk_dmd edges of the core reset", held_pointer,
                            held_edges));
      if (held_edges == 0)
        pwe_tb.fail("no clk_dmd edge while the read pointer was held");
      if (pwe_tb.dut.u_handoff.fifo_dmd_rst_n !== 1'b0)
        pwe_tb.fail("the core reset left the clk_dmd side while the read pointer was held");
    end
  end

endmodule
