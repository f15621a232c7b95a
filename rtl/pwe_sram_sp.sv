// ===========================================================================
// pwe_sram_sp.sv : single-port macro wrapper (256x128, 256x64)
// ===========================================================================

module pwe_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS  = 128
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);
endmodule
