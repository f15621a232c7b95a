// ===========================================================================
// pwe_ring.sv : sample ring of 18 macros with registered read mux
// ===========================================================================

module pwe_ring
  import pwe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic              wr_en,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [127:0]      wr_data,

  // read data valid two cycles after rd_en
  input  logic              rd_en,
  input  logic [SLOT_W-1:0] rd_slot,
  output logic [127:0]      rd_data
);

  localparam int MACROS  = RING_SLOTS / 256;
  localparam int INDEX_W = SLOT_W - 8;

  // -------------------------------------------------------------------------
  // Macro selection
  // -------------------------------------------------------------------------

  logic [INDEX_W-1:0] wr_macro;
  logic [INDEX_W-1:0] rd_macro;
  logic [7:0]         address;
  logic [MACROS-1:0]  read_select;

  assign wr_macro = wr_slot[SLOT_W-1:8];
  assign rd_macro = rd_slot[SLOT_W-1:8];
  assign address  = wr_en ? wr_slot[7:0] : rd_slot[7:0];

  for (genvar m = 0; m < MACROS; m++) begin : g_select
    assign read_select[m] = rd_macro == INDEX_W'(m);
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  logic [MACROS-1:0][127:0] macro_rdata;

  // Each macro is clocked only in the cycles that read or write it, so that
  // a capture, which writes one macro per sample, does not clock the other
  // seventeen. The gate opens on its enable, which is the macro's own chip
  // enable, and on scan_mode.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic write_hit;
    logic read_hit;
    logic macro_clk;

    assign write_hit = wr_en & (wr_macro == INDEX_W'(m));
    assign read_hit  = rd_en & read_select[m];

    pwe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit | read_hit),
      .test_enable (scan_mode),
      .gclk        (macro_clk)
    );

    pwe_sram_sp #(
      .WORDS (256),
      .BITS  (128)
    ) u_sram (
      .clk       (macro_clk),
      .scan_mode (scan_mode),
      .ce        (write_hit | read_hit),
      .we        (write_hit),
      .addr      (address),
      .wdata     (wr_data),
      .rdata     (macro_rdata[m])
    );
  end

  // -------------------------------------------------------------------------
  // Registered read mux
  // -------------------------------------------------------------------------

  logic              read_pending;
  logic [MACROS-1:0] read_select_q;
  logic [127:0]      read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      read_select_q <= '0;
    end else begin
      read_pending <= rd_en;
      if (rd_en) begin
        read_select_q <= read_select;
      end
    end
  end

  // one-hot select keeps the decode out of the macro output path
  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_word = read_word | (macro_rdata[m] & {128{read_select_q[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= read_word;
    end
  end

endmodule
