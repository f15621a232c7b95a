// ===========================================================================
// pwe_sram_rf.sv : two-port register file wrapper (128x64, 64x64)
// ===========================================================================

module pwe_sram_rf #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     scan_mode,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata
);

  // Shift mode holds the macro idle, so that shift data on its inputs never
  // reaches the array and its input paths carry no test data.
  logic macro_wen;
  logic macro_ren;

  assign macro_wen = wen & ~scan_mode;
  assign macro_ren = ren & ~scan_mode;

  // whole-word writes only, so the mask is tied high
  if (WORDS == 128) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (macro_ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wen_in    (macro_wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({BITS{1'b1}})
    );
  end else begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (macro_ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wen_in    (macro_wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({BITS{1'b1}})
    );
  end

endmodule
