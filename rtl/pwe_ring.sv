// ===========================================================================
// pwe_ring.sv : sample ring of 18 macros with registered read mux
// ===========================================================================

module pwe_ring
  import pwe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              wr_en,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [127:0]      wr_data,

  // read data valid two cycles after rd_en
  input  logic              rd_en,
  input  logic [SLOT_W-1:0] rd_slot,
  output logic [127:0]      rd_data
);
endmodule
