// ===========================================================================
// pwe_reset_sync.sv : reset synchronizer wrapper, held inactive in scan
// ===========================================================================

module pwe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  assign rst_sync_n = release_stage2 | scan_mode;

endmodule
