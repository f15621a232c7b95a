// ===========================================================================
// asap7_cells.sv : models of the kit cells used in the wrappers
// ===========================================================================

// ---------------------------------------------------------------------------
// Clock gate, latch open while CLK is low
// ---------------------------------------------------------------------------

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ---------------------------------------------------------------------------
// Two-wide AND-OR
// ---------------------------------------------------------------------------

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// ---------------------------------------------------------------------------
// Inverter and buffer
// ---------------------------------------------------------------------------

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module BUFx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
