// ===========================================================================
// pwe_sram_sp.sv : single-port macro wrapper (256x128, 256x64)
// ===========================================================================

module pwe_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS  = 128
) (
  input  logic                     clk,
  input  logic                     scan_mode,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  // Shift mode holds the macro idle, so that shift data on its inputs never
  // reaches the array and its input paths carry no test data.
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & ~scan_mode;
  assign macro_we = we & ~scan_mode;

  if (BITS == 128) begin : g_wide
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_narrow
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

endmodule
