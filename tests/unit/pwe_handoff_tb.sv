// ===========================================================================
// pwe_handoff_tb.sv : hand-off messages, link stalls and resets
// ===========================================================================

`timescale 1ps / 1ps

module pwe_handoff_tb;
  import pwe_pkg::*;

  localparam int WORDS       = 612;
  localparam int MAX_CYCLES  = 2600;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  pwe_config_t        cfg;
  logic               start = 1'b0;
  logic signed [15:0] hdr_delay;
  logic signed [15:0] hdr_shift;
  logic signed [31:0] hdr_dinc;
  logic               hdr_saturated;
  logic               cs_req;
  logic [1:0]         cs_antenna;
  logic [1:0]         cs_bank;
  logic [7:0]         cs_row;
  logic [63:0]        cs_rdata;
  logic               busy;
  logic               ev_done;
  logic [15:0]        count;
  logic               clk_dmd = 1'b0;
  logic               rst_dmd_n = 1'b0;
  logic               core_ready = 1'b1;
  logic               scan_mode = 1'b0;
  logic [127:0]       ho_data;
  logic               ho_valid;
  logic               ho_first;
  logic               ho_last;
  logic               ho_ready = 1'b0;

  pwe_handoff u_dut (.*);

  always #354 clk = !clk;
  always #508 clk_dmd = !clk_dmd;

  int errors = 0;
  int skew;

  // ------------------------------------------------------------------------
  // Channel store
  // ------------------------------------------------------------------------

  logic [63:0] store_data [4][3][256];
  logic [63:0] store_stage;

  function automatic logic has_reference(input logic [6:0] refmap, input int tone);
    int kind;
    int spacing;
    int offset;
    kind    = refmap[1:0];
    spacing = 1 << refmap[3:2];
    offset  = refmap[6:4];
    if (kind == 1 || kind == 2) begin
      return tone >= 243 && tone <= 369;
    end
    if (kind == 3) begin
      return tone % spacing == offset;
    end
    return 1'b0;
  endfunction

  function automatic logic has_any(input int tone);
    logic            found;
    logic [3:0][6:0] refmap;
    found  = 1'b0;
    refmap = cfg.refmap;
    for (int s = 0; s < 4; s++) begin
      found |= has_reference(refmap[s], tone);
    end
    return found;
  endfunction

  function automatic int bank_of(input int tone);
    return ((tone - 306 + 1024) % 1024) % 3;
  endfunction

  always @(posedge clk) begin
    if (cs_req) begin
      if (!has_any(cs_row * 3 + ((cs_bank + 3 - bank_of(cs_row * 3)) % 3))) begin
        $display("ERROR read of a tone without reference, bank %0d row %0d", cs_bank, cs_row);
        errors++;
      end
      store_stage <= store_data[cs_antenna][cs_bank][cs_row];
    end else begin
      store_stage <= 'x;
    end
    cs_rdata <= store_stage;
  end

  // ------------------------------------------------------------------------
  // Expected message
  // ------------------------------------------------------------------------

  function automatic logic [15:0] tone_part(input logic signed [31:0] value);
    logic signed [31:0] shifted;
    shifted = value >>> (4 + cfg.ho_shift);
    if (shifted > 32767) begin
      return 16'h7fff;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  function automatic logic [127:0] expected_word(input int index, input int occasion);
    logic [127:0] word;
    int           antenna;
    int           tone;
    logic [63:0]  stored;
    if (index == 0) begin
      word = '0;
      word[15:0]    = 16'h5057;
      word[31:16]   = 16'(occasion);
      word[47:32]   = hdr_delay;
      word[63:48]   = hdr_shift;
      word[95:64]   = hdr_dinc;
      word[105:96]  = cfg.n_id;
      word[112]     = hdr_saturated;
      return word;
    end
    antenna = (index - 1) / 153;
    for (int i = 0; i < 4; i++) begin
      tone = 4 * ((index - 1) % 153) + i;
      if (has_any(tone)) begin
        stored = store_data[antenna][bank_of(tone)][tone / 3];
        word[32*i +: 32] = {tone_part(stored[63:32]), tone_part(stored[31:0])};
      end else begin
        word[32*i +: 32] = '0;
      end
    end
    return word;
  endfunction

  // ------------------------------------------------------------------------
  // Demodulator: link rules and message assembly
  // ------------------------------------------------------------------------

  int           ready_percent = 100;
  logic         ready_hold = 1'b0;
  logic         presented;
  logic [129:0] presented_word;
  int           message_words;
  logic         message_open = 1'b0;
  logic         message_good;
  int           messages_complete = 0;
  int           messages_dropped = 0;
  int           expected_occasion = 1;
  int           words_taken = 0;

  always @(negedge clk_dmd) begin
    if (ready_hold) begin
      ho_ready <= 1'b0;
    end else begin
      ho_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  always @(posedge clk_dmd) begin
    if (!rst_dmd_n) begin
      if (ho_valid) begin
        $display("ERROR ho_valid in clk_dmd reset");
        errors++;
      end
      presented = 1'b0;
    end else begin
      // a presented word holds until taken
      if (presented && (!ho_valid || {ho_first, ho_last, ho_data} !== presented_word)) begin
        $display("ERROR presented word changed before it was taken");
        errors++;
      end
      presented      = ho_valid && !ho_ready;
      presented_word = {ho_first, ho_last, ho_data};

      if (ho_valid && ho_ready) begin
        words_taken++;
        if (ho_first) begin
          if (message_open) begin
            messages_dropped++;
          end
          message_open  = 1'b1;
          message_good  = 1'b1;
          message_words = 0;
        end
        if (message_open) begin
          if (message_words > WORDS ||
              ho_data !== expected_word(message_words, expected_occasion) + 128'(skew)) begin
            if (message_good) begin
              $display("ERROR message %0d word %0d: %h expected %h", expected_occasion, message_words,
                       ho_data, expected_word(message_words, expected_occasion));
            end
            message_good = 1'b0;
          end
          if (ho_last != (message_words == WORDS)) begin
            $display("ERROR ho_last on word %0d", message_words);
            message_good = 1'b0;
          end
          message_words++;
          if (ho_last) begin
            if (!message_good) begin
              errors++;
            end
            messages_complete++;
            message_open = 1'b0;
          end
        end else if (!ho_first) begin
          $display("ERROR word outside a message");
          errors++;
        end
      end
    end
  end

  // The clk_dmd side takes the isolation through a synchronizer and loads
  // no word from the third rising clk_dmd edge after core_ready falls.
  int isolated_edges = 0;

  always @(posedge clk_dmd) begin
    if (core_ready) begin
      isolated_edges = 0;
    end else begin
      isolated_edges++;
      if (isolated_edges >= 3 && rst_dmd_n && u_dut.load === 1'b1) begin
        $display("ERROR word loaded on clk_dmd edge %0d after core_ready fell", isolated_edges);
        errors++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Core side: done strobe, busy and count
  // ------------------------------------------------------------------------

  int   done_strobes = 0;
  logic done_last = 1'b0;

  always @(posedge clk) begin
    if (ev_done) begin
      done_strobes++;
      if (done_last) begin
        $display("ERROR ev_done longer than one cycle");
        errors++;
      end
    end
    done_last <= ev_done;
  end

  // ------------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------------

  task automatic start_message();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic expect_equal(input string name, input int got, input int expected);
    if (got !== expected) begin
      $display("ERROR %s: %0d, expected %0d", name, got, expected);
      errors++;
    end
  endtask

  // one message without disturbance, checked to its done strobe
  task automatic clean_message(input int percent, output int cycles);
    int complete;
    int strobes;
    complete      = messages_complete;
    strobes       = done_strobes;
    ready_percent = percent;
    start_message();
    cycles = 1;
    while (!ev_done && cycles < 200 * MAX_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (!busy && !ev_done) begin
        $display("ERROR busy low before done");
        errors++;
      end
    end
    @(negedge clk);
    expect_equal("busy after done", busy, 0);
    expect_equal("messages", messages_complete - complete, 1);
    expect_equal("done strobes", done_strobes - strobes, 1);
    expect_equal("count", count, expected_occasion);
    expected_occasion++;
  endtask

  // waits until the demodulator has taken some words of the message
  task automatic wait_words(input int words);
    int first;
    first = words_taken;
    while (words_taken - first < words) begin
      @(negedge clk_dmd);
    end
  endtask

  // a clk_dmd reset in mid-message; the message is sent again
  task automatic dmd_reset_in_message(input logic ready_during, input int after_words);
    int complete;
    int strobes;
    complete      = messages_complete;
    strobes       = done_strobes;
    ready_percent = 70;
    start_message();
    wait_words(after_words);
    @(negedge clk_dmd);
    ready_hold    = !ready_during;
    ready_percent = 100;
    #(137);
    rst_dmd_n = 1'b0;
    repeat (3) @(negedge clk_dmd);
    rst_dmd_n  = 1'b1;
    ready_hold = 1'b0;
    while (!ev_done) begin
      @(negedge clk);
    end
    @(negedge clk);
    expect_equal("messages after clk_dmd reset", messages_complete - complete, 1);
    expect_equal("done strobes after clk_dmd reset", done_strobes - strobes, 1);
    expect_equal("count after clk_dmd reset", count, expected_occasion);
    expected_occasion++;
  endtask

  // A core reset in mid-message, with core_ready and the reset in the order
  // of the clock controller: core_ready falls six core cycles ahead of the
  // reset and rises one cycle after its release. The presented word stays,
  // nothing follows. With ready_during the link keeps taking words into the
  // isolation.
  task automatic core_reset_in_message(input logic ready_during, input int after_words);
    int           complete;
    logic         was_valid;
    logic [129:0] held;
    complete      = messages_complete;
    ready_percent = 70;
    start_message();
    wait_words(after_words);
    @(negedge clk_dmd);
    ready_hold = !ready_during;
    @(negedge clk_dmd);
    #(211);
    core_ready = 1'b0;
    repeat (6) @(negedge clk);
    ready_hold = 1'b1;
    rst_n = 1'b0;
    @(posedge clk_dmd);
    was_valid = ho_valid;
    held      = {ho_first, ho_last, ho_data};
    repeat (4) @(negedge clk_dmd);
    if (ready_during) begin
      ready_hold = 1'b0;
    end
    repeat (20) @(negedge clk_dmd);
    if (!ready_during && was_valid && (!ho_valid || {ho_first, ho_last, ho_data} !== held)) begin
      $display("ERROR presented word lost in core reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    core_ready = 1'b1;
    ready_hold = 1'b0;
    repeat (40) @(negedge clk_dmd);
    if (ho_valid) begin
      $display("ERROR words after core reset");
      errors++;
    end
    // only the word presented at the reset can still complete a message
    if (messages_complete - complete > 1) begin
      $display("ERROR %0d messages completed after core reset", messages_complete - complete);
      errors++;
    end
    expect_equal("busy after core reset", busy, 0);
    expected_occasion = 1;
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    int cycles;
    int seed;

    skew = $test$plusargs("wrong_expectation") ? 1 : 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 3; b++) begin
        for (int r = 0; r < 256; r++) begin
          store_data[a][b][r] = {$urandom, $urandom} >> $urandom_range(16);
        end
      end
    end
    cfg                = '0;
    cfg.n_id           = 10'd517;
    cfg.ho_shift       = 4'd3;
    cfg.refmap[0]      = 7'h01;
    cfg.refmap[1]      = 7'h03;
    cfg.refmap[2]      = 7'h02;
    cfg.refmap[3]      = 7'h03;
    hdr_delay          = -16'sd37;
    hdr_shift          = 16'sd61;
    hdr_dinc           = -32'sd99999;
    hdr_saturated      = 1'b1;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_dmd);
    rst_dmd_n = 1'b1;

    // first cycle after both resets
    clean_message(100, cycles);
    $display("message with ho_ready high: %0d core cycles from start to done", cycles);
    if (cycles > MAX_CYCLES) begin
      $display("ERROR hand-off takes %0d cycles", cycles);
      errors++;
    end

    // sparse reference map and random ho_ready
    cfg.refmap[0] = 7'h1B;
    cfg.refmap[1] = 7'h00;
    cfg.refmap[2] = 7'h02;
    cfg.refmap[3] = 7'h00;
    cfg.ho_shift  = 4'd0;
    cfg.n_id      = 10'd1;
    hdr_saturated = 1'b0;
    clean_message(50, cycles);
    clean_message(10, cycles);
    cfg.refmap[0] = 7'h00;
    cfg.refmap[2] = 7'h00;
    cfg.ho_shift  = 4'd15;
    clean_message(95, cycles);
    cfg.refmap[0] = 7'h3F;
    cfg.refmap[1] = 7'h01;
    cfg.ho_shift  = 4'd7;

    // resets of the clk_dmd side
    dmd_reset_in_message(1'b0, 5);
    dmd_reset_in_message(1'b1, 300);
    dmd_reset_in_message(1'b0, 611);
    dmd_reset_in_message(1'b1, 1);

    // resets of the core side, then a message from the first cycle after
    core_reset_in_message(1'b0, 100);
    clean_message(80, cycles);
    core_reset_in_message(1'b1, 400);
    clean_message(30, cycles);
    core_reset_in_message(1'b0, 612);
    clean_message(100, cycles);

    // start in the first core cycle after a core reset
    @(negedge clk);
    core_ready = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        @(negedge clk);
        core_ready = 1'b1;
      end
    join_none
    expected_occasion = 1;
    clean_message(100, cycles);

    $display("messages %0d complete, %0d cut, %0d done strobes", messages_complete,
             messages_dropped, done_strobes);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(500_000_000);
    $display("ERROR time-out: busy %b link %b issued %b written %b last taken %b alloc %0d write %0d taken %0d fetch %0d ho_valid %b",
             busy, u_dut.link_ok, u_dut.issued_all, u_dut.written_all, u_dut.last_taken_core,
             u_dut.alloc_ptr, u_dut.write_ptr, u_dut.from_gray(u_dut.taken_gray_core), u_dut.fetch_ptr, ho_valid);
    $display("messages %0d complete, %0d cut, %0d done strobes", messages_complete,
             messages_dropped, done_strobes);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
