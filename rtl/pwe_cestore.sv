// ===========================================================================
// pwe_cestore.sv : channel store of 12 macros with lane crossbar
// ===========================================================================

module pwe_cestore
  import pwe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // lane read ports, read data two cycles after the request
  input  logic [LANES-1:0]       lane_rd_req,
  input  logic [LANES-1:0][1:0]  lane_rd_antenna,
  input  logic [LANES-1:0][1:0]  lane_rd_bank,
  input  logic [LANES-1:0][7:0]  lane_rd_row,
  output logic [LANES-1:0][63:0] lane_rdata,

  // lane write ports
  input  logic [LANES-1:0]       lane_wr_req,
  input  logic [LANES-1:0][1:0]  lane_wr_antenna,
  input  logic [LANES-1:0][1:0]  lane_wr_bank,
  input  logic [LANES-1:0][7:0]  lane_wr_row,
  input  logic [LANES-1:0][63:0] lane_wdata,

  // solver read port
  input  logic                   solver_req,
  input  logic [1:0]             solver_antenna,
  input  logic [1:0]             solver_bank,
  input  logic [7:0]             solver_row,
  output logic [63:0]            solver_rdata,

  // hand-off read port
  input  logic                   handoff_req,
  input  logic [1:0]             handoff_antenna,
  input  logic [1:0]             handoff_bank,
  input  logic [7:0]             handoff_row,
  output logic [63:0]            handoff_rdata
);

  localparam int BANKS  = 3;
  localparam int MACROS = ANTENNAS * BANKS;

  // -------------------------------------------------------------------------
  // Macros and request selection
  // -------------------------------------------------------------------------

  logic [MACROS-1:0][63:0] macro_rdata;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      logic [LANES-1:0] read_hit;
      logic [LANES-1:0] write_hit;
      logic             solver_hit;
      logic             handoff_hit;
      logic             enable;
      logic             write;
      logic [7:0]       row;
      logic [63:0]      wdata;

      for (genvar l = 0; l < LANES; l++) begin : g_lane_hit
        assign read_hit[l]  = lane_rd_req[l] & (lane_rd_antenna[l] == 2'(a)) & (lane_rd_bank[l] == 2'(k));
        assign write_hit[l] = lane_wr_req[l] & (lane_wr_antenna[l] == 2'(a)) & (lane_wr_bank[l] == 2'(k));
      end

      assign solver_hit  = solver_req & (solver_antenna == 2'(a)) & (solver_bank == 2'(k));
      assign handoff_hit = handoff_req & (handoff_antenna == 2'(a)) & (handoff_bank == 2'(k));
      assign enable      = (|read_hit) | (|write_hit) | solver_hit | handoff_hit;
      assign write       = |write_hit;

      // A lane's read and write-back of one cycle always address different macros, so at most one request
      // hits a macro: lane writes first, then lane reads, the solver and the hand-off.
      always_comb begin
        wdata = lane_wdata[0];
        if (solver_hit) begin
          row = solver_row;
        end else begin
          row = handoff_row;
        end
        for (int l = LANES - 1; l >= 0; l--) begin
          if (read_hit[l]) begin
            row = lane_rd_row[l];
          end
        end
        for (int l = LANES - 1; l >= 0; l--) begin
          if (write_hit[l]) begin
            row   = lane_wr_row[l];
            wdata = lane_wdata[l];
          end
        end
      end

      pwe_sram_sp #(
        .WORDS (256),
        .BITS  (64)
      ) u_sram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .ce        (enable),
        .we        (write),
        .addr      (row),
        .wdata     (wdata),
        .rdata     (macro_rdata[BANKS * a + k])
      );
    end
  end

  // -------------------------------------------------------------------------
  // Read data registers
  // -------------------------------------------------------------------------

  localparam int PORTS = LANES + 2;

  logic [PORTS-1:0]       port_read;
  logic [PORTS-1:0][1:0]  port_antenna;
  logic [PORTS-1:0][1:0]  port_bank;
  logic [PORTS-1:0]       read_pending;
  logic [PORTS-1:0][1:0]  antenna_q;
  logic [PORTS-1:0][1:0]  bank_q;
  logic [PORTS-1:0][63:0] port_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_port
    assign port_read[l]    = lane_rd_req[l];
    assign port_antenna[l] = lane_rd_antenna[l];
    assign port_bank[l]    = lane_rd_bank[l];
    assign lane_rdata[l]   = port_rdata[l];
  end

  assign port_read[LANES]        = solver_req;
  assign port_antenna[LANES]     = solver_antenna;
  assign port_bank[LANES]        = solver_bank;
  assign port_read[LANES + 1]    = handoff_req;
  assign port_antenna[LANES + 1] = handoff_antenna;
  assign port_bank[LANES + 1]    = handoff_bank;
  assign solver_rdata            = port_rdata[LANES];
  assign handoff_rdata           = port_rdata[LANES + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      antenna_q    <= '0;
      bank_q       <= '0;
    end else begin
      read_pending <= port_read;
      for (int p = 0; p < PORTS; p++) begin
        if (port_read[p]) begin
          antenna_q[p] <= port_antenna[p];
          bank_q[p]    <= port_bank[p];
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_data
    logic [BANKS-1:0][63:0] bank_rdata;

    for (genvar k = 0; k < BANKS; k++) begin : g_bank_select
      assign bank_rdata[k] = macro_rdata[BANKS * antenna_q[p] + k];
    end

    always_ff @(posedge clk) begin
      if (read_pending[p]) begin
        port_rdata[p] <= bank_q[p][1] ? bank_rdata[2] : bank_rdata[bank_q[p][0]];
      end
    end
  end

endmodule
