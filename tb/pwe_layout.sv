// ===========================================================================
// pwe_layout.sv : routed netlist of pwe with its port clocks advanced
// ===========================================================================

module pwe (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_last,
  input  logic         clk_dmd,
  input  logic         rst_dmd_n,
  output logic [127:0] ho_data,
  output logic         ho_valid,
  output logic         ho_first,
  output logic         ho_last,
  input  logic         ho_ready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         cfg_irq,
  output logic         cfg_phase,
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Mean clock arrival at the registers
  // -------------------------------------------------------------------------

  real core_arrival_ps = -1.0;
  real dmd_arrival_ps  = -1.0;

  initial begin
    if (!$value$plusargs("core_arrival_ps=%f", core_arrival_ps) ||
        !$value$plusargs("dmd_arrival_ps=%f", dmd_arrival_ps) || core_arrival_ps <= 0.0 || dmd_arrival_ps <= 0.0) begin
      $display("FAIL layout: +core_arrival_ps and +dmd_arrival_ps must give the mean clock arrival");
      $fatal(1, "no clock arrival");
    end
    $display("layout: clk_core advanced by %0.2f ps, clk_dmd by %0.2f ps", core_arrival_ps, dmd_arrival_ps);
  end

  // -------------------------------------------------------------------------
  // Port clocks
  // -------------------------------------------------------------------------

  // The testbench drives and samples every port against its own clock edges,
  // while the budgets count from the registers' mean clock arrival. Each clock
  // that the testbench drives data against is therefore delayed by one period
  // less that arrival, which puts its registers' edges on the testbench's.
  // clk_rx needs none, since samples change half a clk_rx period from its
  // edges.
  logic    clk_core_layout = 1'b0;
  logic    clk_dmd_layout  = 1'b0;
  realtime core_rise       = -1.0;
  realtime dmd_rise        = -1.0;
  realtime core_shift      = -1.0;
  realtime dmd_shift       = -1.0;

  always @(posedge clk_core) begin
    if (core_rise >= 0.0 && core_shift < 0.0)
      core_shift = $realtime - core_rise - core_arrival_ps / 1000.0;
    core_rise = $realtime;
  end

  always @(clk_core)
    if (core_shift >= 0.0)
      clk_core_layout <= #(core_shift) clk_core;

  always @(posedge clk_dmd) begin
    if (dmd_rise >= 0.0 && dmd_shift < 0.0)
      dmd_shift = $realtime - dmd_rise - dmd_arrival_ps / 1000.0;
    dmd_rise = $realtime;
  end

  always @(clk_dmd)
    if (dmd_shift >= 0.0)
      clk_dmd_layout <= #(dmd_shift) clk_dmd;

  // -------------------------------------------------------------------------
  // Routed netlist
  // -------------------------------------------------------------------------

  pwe_layout u_layout (
    .clk_core    (clk_core_layout),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .clk_rx      (clk_rx),
    .rst_rx_n    (rst_rx_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_last     (rx_last),
    .clk_dmd     (clk_dmd_layout),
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

endmodule
