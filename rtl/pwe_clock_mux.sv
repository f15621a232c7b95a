// ===========================================================================
// pwe_clock_mux.sv : clock mux wrapper, select high picks clk1
// ===========================================================================

module pwe_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell. An AND-OR cell passes either clock without a
  // glitch as long as select is static, which holds for the mode pins.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
