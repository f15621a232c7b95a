// ===========================================================================
// pwe_cestore.sv : channel store of 12 macros with lane crossbar
// ===========================================================================

module pwe_cestore
  import pwe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // lane ports, read data two cycles after the request
  input  logic [LANES-1:0]       lane_req,
  input  logic [LANES-1:0]       lane_we,
  input  logic [LANES-1:0][1:0]  lane_antenna,
  input  logic [LANES-1:0][1:0]  lane_bank,
  input  logic [LANES-1:0][7:0]  lane_row,
  input  logic [LANES-1:0][63:0] lane_wdata,
  output logic [LANES-1:0][63:0] lane_rdata,

  // solver read port
  input  logic                   solver_req,
  input  logic [1:0]             solver_antenna,
  input  logic [1:0]             solver_bank,
  input  logic [7:0]             solver_row,
  output logic [63:0]            solver_rdata,

  // hand-off read port
  input  logic                   handoff_req,
  input  logic [1:0]             handoff_antenna,
  input  logic [1:0]             handoff_bank,
  input  logic [7:0]             handoff_row,
  output logic [63:0]            handoff_rdata
);
endmodule
