// ===========================================================================
// pwe_reset_sync.sv : reset synchronizer wrapper, held inactive in scan
// ===========================================================================

module pwe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);
endmodule
