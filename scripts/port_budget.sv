// ===========================================================================
// port_budget.sv : clk_cfg port and cfg_phase against their output budgets
// ===========================================================================

// A top beside the testbench in the timed netlist runs. The runner moves the netlist's clk_core so that the
// testbench samples the AXI4-Lite outputs at their budget point, which puts its sample of cfg_phase after
// that port's own budget point. Every change of these outputs is therefore timed here from the mean clock
// arrival at their registers.
module pwe_port_budget;

  localparam int GROUPS = 3;
  localparam int PRINTS = 5;

  real period_ns       = 0.70922;
  real core_arrival_ns = -1.0;
  real cfg_arrival_ns  = -1.0;

  string   names    [GROUPS] = '{"cfg_phase", "axi", "cfg_irq"};
  realtime limits   [GROUPS];
  int      changes  [GROUPS];
  int      misses   [GROUPS];
  realtime latest   [GROUPS];

  initial begin
    real core_ps;
    real cfg_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("budget_core_arrival_ps=%f", core_ps) ||
        !$value$plusargs("budget_cfg_arrival_ps=%f", cfg_ps) || core_ps <= 0.0 || cfg_ps <= 0.0)
      $fatal(1, "BUDGET FAIL: +budget_core_arrival_ps and +budget_cfg_arrival_ps must give the mean arrival");
    core_arrival_ns = core_ps / 1000.0;
    cfg_arrival_ns  = cfg_ps / 1000.0;

    // output delays of the functional constraints
    limits[0] = 0.6 * period_ns;
    limits[1] = 2.0 * period_ns - 0.780;
    limits[2] = 0.6 * 2.0 * period_ns;
    foreach (changes[group]) begin
      changes[group] = 0;
      misses[group]  = 0;
      latest[group]  = 0.0;
    end
  end

  // -------------------------------------------------------------------------
  // Register clock edges
  // -------------------------------------------------------------------------

  // Each edge is kept as the mean arrival at the registers, the last two of each clock.
  realtime core_rise = -1.0;
  realtime core_edge [2] = '{-1.0, -1.0};
  realtime cfg_edge  [2] = '{-1.0, -1.0};

  always @(posedge pwe_tb.dut.u_layout.clk_core) begin
    core_rise    = $realtime;
    core_edge[0] = core_edge[1];
    core_edge[1] = $realtime + core_arrival_ns;
  end

  // The clk_cfg gate passes every other clk_core edge, and its output rises before the registers' clock.
  always @(posedge pwe_tb.dut.u_layout.\u_clkctl.u_gate_cfg.u_cell .GCLK) begin
    cfg_edge[0] = cfg_edge[1];
    cfg_edge[1] = core_rise + cfg_arrival_ns;
  end

  function automatic realtime last_edge(realtime edges [2]);
    return (edges[1] >= 0.0 && edges[1] <= $realtime) ? edges[1] : edges[0];
  endfunction

  // -------------------------------------------------------------------------
  // Output changes
  // -------------------------------------------------------------------------

  // A configuration reset clears these outputs at once, and shift mode stops clk_cfg, so neither is timed.
  function automatic void check(int group, realtime reference);
    realtime lag;
    if (pwe_tb.rst_cfg_n !== 1'b1 || pwe_tb.scan_mode !== 1'b0 || reference < 0.0)
      return;
    lag = $realtime - reference;
    changes[group]++;
    if (lag > latest[group])
      latest[group] = lag;
    if (lag > limits[group]) begin
      misses[group]++;
      if (misses[group] <= PRINTS)
        $display("BUDGET MISS %s at %0.3f ns, %0.1f ps after its clock edge, limit %0.1f ps", names[group],
                 $realtime, 1000.0 * lag, 1000.0 * limits[group]);
    end
  endfunction

  always @(pwe_tb.cfg_phase)
    check(0, last_edge(core_edge));

  always @(pwe_tb.axi_awready or pwe_tb.axi_wready or pwe_tb.axi_bresp or pwe_tb.axi_bvalid or
           pwe_tb.axi_arready or pwe_tb.axi_rdata or pwe_tb.axi_rresp or pwe_tb.axi_rvalid)
    check(1, last_edge(cfg_edge));

  always @(pwe_tb.cfg_irq)
    check(2, last_edge(cfg_edge));

  final begin
    foreach (names[group])
      $display("BUDGET %s changes %0d latest %0.1f ps limit %0.1f ps misses %0d", names[group], changes[group],
               1000.0 * latest[group], 1000.0 * limits[group], misses[group]);
  end

endmodule
