// ===========================================================================
// pwe_tb_link.sv : demodulator model and hand-off link checker
// ===========================================================================

module pwe_tb_link (
  input  logic         clk_dmd,
  input  logic         rst_dmd_n,
  input  logic [127:0] ho_data,
  input  logic         ho_valid,
  input  logic         ho_first,
  input  logic         ho_last,
  output logic         ho_ready
);

  localparam int WORDS      = 613;
  localparam int LAST_WORD  = 612;
  localparam int MAX_PRINTS = 6;

  // -------------------------------------------------------------------------
  // Controls set by the test sequence
  // -------------------------------------------------------------------------

  logic [127:0] expect_words [0:WORDS-1];
  logic [15:0]  occasion    = 16'd0;
  bit           open        = 1'b0;
  bit           cut_allowed = 1'b0;
  int           ready_mode  = 0;
  bit           shift_mode  = 1'b0;

  // -------------------------------------------------------------------------
  // Results read by the test sequence
  // -------------------------------------------------------------------------

  int      errors        = 0;
  int      messages      = 0;
  int      cuts          = 0;
  int      position      = 0;
  int      words_taken   = 0;
  realtime header_time   = 0.0;
  realtime last_time     = 0.0;
  bit      header_marked = 1'b0;

  // monitor state
  bit           active       = 1'b0;
  bit           held         = 1'b0;
  logic [127:0] held_data    = '0;
  logic         held_first   = 1'b0;
  logic         held_last    = 1'b0;
  bit           take_last    = 1'b0;
  int           prints       = 0;

  function automatic void error(string text);
    errors++;
    if (prints < MAX_PRINTS)
      $display("FAIL %0.3f ns link: %s", $realtime, text);
    prints++;
  endfunction

  function automatic void load(string path);
    $readmemh(path, expect_words);
  endfunction

  // -------------------------------------------------------------------------
  // Word taken on the coming edge
  // -------------------------------------------------------------------------

  function automatic void take();
    logic [127:0] expected;
    words_taken++;
    if (ho_first) begin
      if (position != 0) begin
        cuts++;
        if (!cut_allowed)
          error($sformatf("message cut after %0d words by a new header", position));
      end
      prints = 0;
      if (!open)
        error("header taken while no message was expected");
      expected = expect_words[0];
      expected[31:16] = occasion;
      if (ho_data !== expected)
        error($sformatf("header %h, expected %h", ho_data, expected));
      if (ho_last !== 1'b0)
        error("ho_last set on the header");
      position = 1;
    end else if (position == 0) begin
      error("data word taken outside a message");
    end else begin
      if (ho_data !== expect_words[position])
        error($sformatf("word %0d is %h, expected %h", position, ho_data, expect_words[position]));
      if (ho_last !== (position == LAST_WORD))
        error($sformatf("ho_last is %b on word %0d", ho_last, position));
      position++;
      if (position == WORDS) begin
        messages++;
        position = 0;
        open = 1'b0;
        occasion++;
        take_last = 1'b1;
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Link monitor, sampled half a period before each rising edge
  // -------------------------------------------------------------------------

  always @(negedge clk_dmd) begin
    if (!rst_dmd_n) begin
      active = 1'b1;
      if (ho_valid !== 1'b0)
        error("ho_valid high while rst_dmd_n is low");
      if (position != 0) begin
        cuts++;
        if (!cut_allowed)
          error($sformatf("message cut after %0d words by a reset", position));
      end
      position = 0;
      held = 1'b0;
    end else if (active && !shift_mode) begin
      if ($isunknown(ho_valid))
        error("ho_valid unknown");
      if (held) begin
        if (ho_valid !== 1'b1)
          error("ho_valid fell before the word was taken");
        else if (ho_data !== held_data || ho_first !== held_first || ho_last !== held_last)
          error("presented word changed before it was taken");
      end
      if (ho_valid === 1'b1 && ho_first === 1'b1 && !held && !header_marked) begin
        header_time = $realtime;
        header_marked = 1'b1;
      end
      if (ho_valid === 1'b1 && ho_ready)
        take();
      held = ho_valid === 1'b1 && !ho_ready;
      held_data = ho_data;
      held_first = ho_first;
      held_last = ho_last;
    end
  end

  always @(posedge clk_dmd) begin
    if (take_last) begin
      last_time = $realtime;
      take_last = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Ready pattern: high, random, long stalls or held low
  // -------------------------------------------------------------------------

  int stall = 0;

  initial ho_ready = 1'b0;

  // In shift mode ho_ready is high and no word counts as taken. The block
  // must still hold its word, since clk_dmd then reaches no flip-flop. The
  // pattern is taken up again as shift mode ends, while the clocks stand.
  always @(posedge clk_dmd or negedge shift_mode) begin
    #0.1;
    if (shift_mode)
      ho_ready = 1'b1;
    else
      case (ready_mode)
        0: ho_ready = 1'b1;
        1: ho_ready = 1'($urandom_range(0, 1));
        2: begin
          if (stall > 0) begin
            stall--;
          end else if (ho_ready) begin
            ho_ready = 1'b0;
            stall = ($urandom_range(0, 7) == 0) ? $urandom_range(2000, 3000) : $urandom_range(1, 300);
          end else begin
            ho_ready = 1'b1;
            stall = $urandom_range(0, 40);
          end
        end
        default: ho_ready = 1'b0;
      endcase
  end

endmodule
