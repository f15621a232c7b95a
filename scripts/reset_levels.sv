// ===========================================================================
// reset_levels.sv : the four reset ports' levels, for the timed netlist runs
// ===========================================================================

// A second top beside the testbench. It prints the levels of rst_core_n, rst_cfg_n, rst_rx_n and rst_dmd_n,
// in that order, at time 0 and whenever one of them changes, with the time in ps, so that the timed runs can
// tell when every domain is held in reset.
module pwe_reset_levels;

  always @(pwe_tb.rst_core_n or pwe_tb.rst_cfg_n or pwe_tb.rst_rx_n or pwe_tb.rst_dmd_n)
    report();

  initial
    #0 report();

  function automatic void report();
    $display("RESETS %0d %b%b%b%b", longint'($realtime * 1000.0), pwe_tb.rst_core_n, pwe_tb.rst_cfg_n,
             pwe_tb.rst_rx_n, pwe_tb.rst_dmd_n);
  endfunction

endmodule
