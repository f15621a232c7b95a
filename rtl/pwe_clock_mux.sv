// ===========================================================================
// pwe_clock_mux.sv : clock mux wrapper, select high picks clk1
// ===========================================================================

module pwe_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);
endmodule
