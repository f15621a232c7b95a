// ===========================================================================
// pwe_fft_booth.sv : radix-4 Booth digits of a twiddle coefficient
// ===========================================================================

module pwe_fft_booth (
  input  logic signed [15:0] coef,
  output logic [31:0]        digits
);

  logic [16:0] bits;
  logic [7:0]  negative;
  logic [7:0]  single;
  logic [7:0]  double;

  assign bits = {coef, 1'b0};

  // digit j of -2 to 2 from coefficient bits 2j+1, 2j and 2j-1
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      single[j]   = bits[2*j+1] ^ bits[2*j];
      double[j]   = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j])
                  | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      negative[j] = bits[2*j+2] & (single[j] | double[j]);
    end
  end

  // one-hot selects of +x, -x, +2x and -2x, so a row needs no inverter
  assign digits = {single & ~negative, single & negative, double & ~negative, double & negative};

endmodule
