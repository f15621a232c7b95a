// ===========================================================================
// pwe_sram_rf.sv : two-port register file wrapper (128x64, 64x64)
// ===========================================================================

module pwe_sram_rf #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata
);
endmodule
