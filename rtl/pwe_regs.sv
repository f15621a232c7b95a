// ===========================================================================
// pwe_regs.sv : AXI4-Lite registers, status and interrupt
// ===========================================================================

module pwe_regs
  import pwe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // AXI4-Lite slave
  input  logic [11:0]        axi_awaddr,
  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  output logic [1:0]         axi_bresp,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  input  logic [11:0]        axi_araddr,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,
  output logic               axi_rvalid,
  input  logic               axi_rready,

  // configuration and command
  output pwe_config_t        cfg,
  output logic               cmd_arm,

  // core state, sampled on clk_cfg
  input  logic               core_rst_n,
  input  logic               st_armed,
  input  logic               st_replay,
  input  logic               st_handoff,
  input  logic [6:0]         event_level,
  input  logic signed [15:0] res_delay,
  input  logic signed [15:0] res_shift,
  input  logic signed [31:0] res_dinc,
  input  logic [15:0]        res_count,

  output logic               irq
);
endmodule
