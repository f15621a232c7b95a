// ===========================================================================
// pwe_fft_delay.sv : FFT delay line in two-port register files
// ===========================================================================

module pwe_fft_delay #(
  parameter int DEPTH = 512,
  parameter int WORDS = 128,
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    advance,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int BANKS  = DEPTH / WORDS;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int ROW_W  = $clog2(WORDS);
  localparam int BANK_W = (BANKS > 1) ? $clog2(BANKS) : 1;

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  // The read runs two advances ahead of the entry's use and the write one
  // advance behind, so a read and a write never meet at one address and a
  // stall between the read and the use costs nothing.
  logic [ADDR_W-1:0] read_ptr;
  logic [ADDR_W-1:0] write_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= ADDR_W'(2);
      write_ptr <= ADDR_W'(DEPTH - 1);
    end else if (advance) begin
      read_ptr  <= read_ptr + 1'b1;
      write_ptr <= write_ptr + 1'b1;
    end
  end

  logic [BANK_W-1:0] read_bank;
  logic [BANK_W-1:0] write_bank;

  assign read_bank  = (BANKS > 1) ? BANK_W'(read_ptr >> ROW_W) : '0;
  assign write_bank = (BANKS > 1) ? BANK_W'(write_ptr >> ROW_W) : '0;

  // ------------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------------

  logic signed [WIDTH-1:0] write_re;
  logic signed [WIDTH-1:0] write_im;
  logic [63:0]             write_word;

  always_ff @(posedge clk) begin
    if (advance) begin
      write_re <= in_re;
      write_im <= in_im;
    end
  end

  assign write_word = {32'(write_im), 32'(write_re)};

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------

  logic [63:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pwe_sram_rf #(
      .WORDS (WORDS),
      .BITS  (64)
    ) u_rf (
      .clk       (clk),
      .scan_mode (scan_mode),
      .wen       (advance && write_bank == BANK_W'(b)),
      .waddr     (write_ptr[ROW_W-1:0]),
      .wdata     (write_word),
      .ren       (advance && read_bank == BANK_W'(b)),
      .raddr     (read_ptr[ROW_W-1:0]),
      .rdata     (bank_data[b])
    );
  end

  // ------------------------------------------------------------------------
  // Read data capture
  // ------------------------------------------------------------------------

  logic              read_pending;
  logic [BANK_W-1:0] read_select;
  logic [63:0]       read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_select <= read_bank;
    end
  end

  if (BANKS > 1) begin : g_read_mux
    assign read_word = bank_data[read_select];
  end else begin : g_read_one
    assign read_word = bank_data[0];
  end

  // Two prefetched entries are always held or in flight. With a read still
  // in flight only the head is valid, so the returning word either replaces
  // a consumed head or waits behind it.
  logic signed [WIDTH-1:0] head_re;
  logic signed [WIDTH-1:0] head_im;
  logic signed [WIDTH-1:0] next_re;
  logic signed [WIDTH-1:0] next_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      head_re <= read_pending ? read_word[WIDTH-1:0]    : next_re;
      head_im <= read_pending ? read_word[32+WIDTH-1:32] : next_im;
    end
    if (read_pending && !advance) begin
      next_re <= read_word[WIDTH-1:0];
      next_im <= read_word[32+WIDTH-1:32];
    end
  end

  assign out_re = head_re;
  assign out_im = head_im;

endmodule
