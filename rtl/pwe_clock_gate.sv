// ===========================================================================
// pwe_clock_gate.sv : integrated clock gate wrapper
// ===========================================================================

module pwe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
endmodule
