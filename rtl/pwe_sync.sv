// ===========================================================================
// pwe_sync.sv : two-flop synchronizer wrapper
// ===========================================================================

module pwe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
endmodule
