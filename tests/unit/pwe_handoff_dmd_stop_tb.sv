// ===========================================================================
// pwe_handoff_dmd_stop_tb.sv : clk_dmd running or stopped through core resets
// ===========================================================================

`timescale 1ps / 1ps

module pwe_handoff_dmd_stop_tb;
  import pwe_pkg::*;

  localparam int  WORDS       = 612;
  localparam time CORE_HALF   = 354;
  localparam time CORE_PERIOD = 2 * CORE_HALF;
  localparam time DMD_NOMINAL = 1016;
  localparam time DMD_LIMIT   = 1160;

  // kinds of core reset
  localparam int RUNNING     = 0;
  localparam int STOPPED     = 1;
  localparam int UNSUPPORTED = 2;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // clk_core edges fall on even picoseconds and clk_dmd edges on odd ones,
  // so that no clk_dmd edge meets a core reset edge in the same time step
  logic clk_core = 1'b0;
  logic clk_dmd  = 1'b0;
  time  dmd_half = DMD_NOMINAL / 2;
  bit   dmd_run  = 1'b1;
  int   dmd_rises;

  always #CORE_HALF clk_core = ~clk_core;

  // a stop ends the period under way; a restart rises at once
  initial begin
    #101;
    forever begin
      if (dmd_run) begin
        clk_dmd = 1'b1;
        dmd_rises++;
        #(dmd_half);
        clk_dmd = 1'b0;
        #(dmd_half);
      end else begin
        @(posedge dmd_run);
      end
    end
  end

  function automatic time odd_time(input time t);
    return (t % 2 == 1) ? t : t + 1;
  endfunction

  // -------------------------------------------------------------------------
  // Clock controller and hand-off
  // -------------------------------------------------------------------------

  logic               rst_core_n = 1'b0;
  logic               rst_cfg_n  = 1'b0;
  logic               rst_rx_n   = 1'b0;
  logic               rst_dmd_n  = 1'b0;
  logic [6:0]         event_level;
  logic               clk_aon;
  logic               clk_ring;
  logic               clk_replay;
  logic               clk_cfg;
  logic               clk_rx_tree;
  logic               clk_dmd_tree;
  logic               rst_core_sync_n;
  logic               rst_cfg_sync_n;
  logic               rst_config_sync_n;
  logic               rst_rx_sync_n;
  logic               rst_dmd_sync_n;
  logic               core_isolate;
  logic               core_ready;
  logic               cfg_isolate;
  logic               cfg_phase;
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
  logic [127:0]       ho_data;
  logic               ho_valid_reg;
  logic               ho_valid;
  logic               ho_first;
  logic               ho_last;
  logic               ho_ready = 1'b0;

  // the replay branch stays clocked, as it is while a message is sent
  pwe_clkctl u_clkctl (
    .clk_core          (clk_core),
    .clk_rx            (1'b0),
    .clk_dmd           (clk_dmd),
    .clk_scan          (1'b0),
    .scan_mode         (1'b0),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_rx_n          (rst_rx_n),
    .rst_dmd_n         (rst_dmd_n),
    .ring_wake         (1'b0),
    .replay_wake       (1'b0),
    .replay_active     (1'b1),
    .event_strobe      (7'd0),
    .event_level       (event_level),
    .clk_aon           (clk_aon),
    .clk_ring          (clk_ring),
    .clk_replay        (clk_replay),
    .clk_cfg           (clk_cfg),
    .clk_rx_tree       (clk_rx_tree),
    .clk_dmd_tree      (clk_dmd_tree),
    .rst_core_sync_n   (rst_core_sync_n),
    .rst_cfg_sync_n    (rst_cfg_sync_n),
    .rst_config_sync_n (rst_config_sync_n),
    .rst_rx_sync_n     (rst_rx_sync_n),
    .rst_dmd_sync_n    (rst_dmd_sync_n),
    .core_isolate      (core_isolate),
    .core_ready        (core_ready),
    .cfg_isolate       (cfg_isolate),
    .cfg_phase         (cfg_phase)
  );

  pwe_handoff u_handoff (
    .clk           (clk_replay),
    .rst_n         (rst_core_sync_n),
    .cfg           (cfg),
    .start         (start),
    .hdr_delay     (hdr_delay),
    .hdr_shift     (hdr_shift),
    .hdr_dinc      (hdr_dinc),
    .hdr_saturated (hdr_saturated),
    .cs_req        (cs_req),
    .cs_antenna    (cs_antenna),
    .cs_bank       (cs_bank),
    .cs_row        (cs_row),
    .cs_rdata      (cs_rdata),
    .busy          (busy),
    .ev_done       (ev_done),
    .count         (count),
    .clk_dmd       (clk_dmd_tree),
    .rst_dmd_n     (rst_dmd_sync_n),
    .core_ready    (core_ready),
    .scan_mode     (1'b0),
    .ho_data       (ho_data),
    .ho_valid      (ho_valid_reg),
    .ho_first      (ho_first),
    .ho_last       (ho_last),
    .ho_ready      (ho_ready)
  );

  // port gate of the top
  assign ho_valid = ho_valid_reg & rst_dmd_n;

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // -------------------------------------------------------------------------
  // Channel store
  // -------------------------------------------------------------------------

  logic [63:0] store_data [4][3][256];
  logic [63:0] store_stage;

  function automatic logic has_reference(input logic [6:0] entry, input int tone);
    case (entry[1:0])
      2'd1, 2'd2: return tone >= 243 && tone <= 369;
      2'd3:       return tone % (1 << entry[3:2]) == entry[6:4];
      default:    return 1'b0;
    endcase
  endfunction

  function automatic logic has_any(input int tone);
    logic found;
    found = 1'b0;
    for (int s = 0; s < 4; s++) begin
      found |= has_reference(cfg.refmap[s], tone);
    end
    return found;
  endfunction

  function automatic int bank_of(input int tone);
    return ((tone - 306 + 1024) % 1024) % 3;
  endfunction

  always @(posedge clk_replay) begin
    store_stage <= cs_req ? store_data[cs_antenna][cs_bank][cs_row] : 'x;
    cs_rdata    <= store_stage;
  end

  // -------------------------------------------------------------------------
  // Expected message
  // -------------------------------------------------------------------------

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
    logic [63:0]  stored;
    int           tone;
    word = '0;
    if (index == 0) begin
      word[15:0]   = 16'h5057;
      word[31:16]  = 16'(occasion);
      word[47:32]  = hdr_delay;
      word[63:48]  = hdr_shift;
      word[95:64]  = hdr_dinc;
      word[105:96] = cfg.n_id;
      word[112]    = hdr_saturated;
      return word;
    end
    for (int i = 0; i < 4; i++) begin
      tone = 4 * ((index - 1) % 153) + i;
      if (has_any(tone)) begin
        stored = store_data[(index - 1) / 153][bank_of(tone)][tone / 3];
        word[32*i +: 32] = {tone_part(stored[63:32]), tone_part(stored[31:0])};
      end
    end
    return word;
  endfunction

  // -------------------------------------------------------------------------
  // Demodulator
  // -------------------------------------------------------------------------

  int           ready_percent = 100;
  bit           ready_hold    = 1'b0;
  logic         presented     = 1'b0;
  logic [129:0] presented_word;
  bit           message_open  = 1'b0;
  bit           message_good;
  int           message_words;
  int           expected_occasion = 1;
  int           messages_complete = 0;
  int           words_taken = 0;

  // link findings of the known unsupported case are counted, not failed
  bit known_fault = 1'b0;
  int fault_words;

  task automatic link_error(input string message);
    if (known_fault) begin
      fault_words++;
    end else begin
      fail(message);
    end
  endtask

  always @(negedge clk_dmd) begin
    ho_ready <= !ready_hold && $urandom_range(99) < ready_percent;
  end

  always @(posedge clk_dmd) begin
    if (rst_dmd_n) begin
      // a presented word holds until taken
      if (presented && (!ho_valid || {ho_first, ho_last, ho_data} !== presented_word)) begin
        fail("presented word changed before it was taken");
      end
      presented      = ho_valid && !ho_ready;
      presented_word = {ho_first, ho_last, ho_data};

      if (ho_valid && ho_ready) begin
        words_taken++;
        if (ho_first) begin
          message_open  = 1'b1;
          message_good  = 1'b1;
          message_words = 0;
        end
        if (!message_open) begin
          link_error("word outside a message");
        end else begin
          if (message_words > WORDS || ho_data !== expected_word(message_words, expected_occasion) ||
              ho_last != (message_words == WORDS)) begin
            if (message_good) begin
              link_error($sformatf("message %0d word %0d: %h last %b", expected_occasion, message_words,
                                   ho_data, ho_last));
            end
            message_good = 1'b0;
          end
          message_words++;
          if (ho_last) begin
            messages_complete += int'(message_good);
            message_open = 1'b0;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read pointer skew at the clear
  // -------------------------------------------------------------------------

  // A zero-delay run clears the read pointer and the write pointer
  // synchronizer together. On a layout their bits clear at slightly
  // different times, and a clk_dmd edge in between loads a word unless the
  // synchronizer of core_ready has already closed the load. The read
  // pointer is therefore held at its value from before the clear for 1.1
  // clk_dmd periods, so that the compare stays unequal across an edge.
  bit         skew_enable = 1'b0;
  logic [3:0] held_pointer;

  always @(negedge u_handoff.fifo_dmd_rst_n) begin
    if (skew_enable) begin
      held_pointer = u_handoff.fetch_ptr;
      force u_handoff.fetch_ptr = held_pointer;
      #(22 * dmd_half / 10);
      force u_handoff.fetch_ptr = '0;
      release u_handoff.fetch_ptr;
    end
  end

  // -------------------------------------------------------------------------
  // Isolation monitors
  // -------------------------------------------------------------------------

  // The clk_dmd side may load a word up to the second clk_dmd edge after
  // core_ready falls. From the third edge, or from the clear if that comes
  // first, until the next message starts, no word may be loaded.
  int  isolated_edges = 0;
  bit  quiet = 1'b0;
  int  quiet_loads;
  bit  clear_seen;
  time clear_time;
  bit  ready_at_clear;
  int  edges_at_clear;
  int  rises_at_stop;

  always @(posedge clk_dmd) begin
    if (core_ready) begin
      isolated_edges = 0;
    end else begin
      isolated_edges++;
      if (isolated_edges >= 3) begin
        quiet = 1'b1;
      end
    end
    if (quiet && rst_dmd_n && u_handoff.load === 1'b1) begin
      quiet_loads++;
    end
  end

  always @(negedge rst_core_sync_n) begin
    if (skew_enable) begin
      clear_seen     = 1'b1;
      clear_time     = $time;
      ready_at_clear = u_handoff.core_ready_dmd;
      edges_at_clear = isolated_edges;
      quiet          = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------------

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic start_message();
    @(negedge clk_core);
    quiet = 1'b0;
    start = 1'b1;
    @(negedge clk_core);
    start = 1'b0;
  endtask

  task automatic wait_words(input int words);
    int first;
    first = words_taken;
    while (words_taken - first < words) begin
      @(negedge clk_dmd);
    end
  endtask

  // every pointer at zero, as a core reset leaves them
  task automatic check_pointers(input string what);
    logic [3:0] write_seen;
    logic [3:0] taken_seen;
    write_seen = u_handoff.from_gray(u_handoff.write_gray_dmd);
    taken_seen = u_handoff.from_gray(u_handoff.taken_gray_core);
    if ({u_handoff.write_ptr, u_handoff.alloc_ptr, write_seen, u_handoff.fetch_ptr, u_handoff.taken_ptr,
         taken_seen} !== '0) begin
      fail($sformatf("%s: pointers write %0d alloc %0d seen %0d fetch %0d taken %0d seen %0d", what,
                     u_handoff.write_ptr, u_handoff.alloc_ptr, write_seen, u_handoff.fetch_ptr,
                     u_handoff.taken_ptr, taken_seen));
    end
  endtask

  // one whole message, checked to its done strobe
  task automatic clean_message(input string what);
    int complete;
    int cycles;
    complete      = messages_complete;
    ready_percent = $urandom_range(50, 100);
    start_message();
    cycles = 0;
    while (!ev_done && cycles < 20_000) begin
      @(negedge clk_core);
      cycles++;
    end
    @(negedge clk_core);
    if (messages_complete - complete != 1 || count != expected_occasion || busy) begin
      fail($sformatf("%s: %0d messages, count %0d expected %0d, busy %b after %0d cycles", what,
                     messages_complete - complete, count, expected_occasion, busy, cycles));
    end
    expected_occasion++;
  endtask

  // Core reset in mid-message. rst_core_n falls 50 to 300 ps after a core
  // edge, so the clear lands exactly on core edge 9 of the fall.
  task automatic core_reset(input int kind, input time period, input bit ready_during, input time restart_lead,
                            input string what);
    time fall_edge;
    time expected_clear;

    dmd_half      = period / 2;
    ready_percent = 70;
    start_message();
    wait_words($urandom_range(1, 560));

    // a held ho_ready keeps the presented word across the reset
    ready_hold    = !ready_during;
    ready_percent = 100;
    repeat (2) @(negedge clk_dmd);
    if (kind == STOPPED) begin
      core_cycles($urandom_range(1, 20));
      #($urandom_range(1, 600));
      dmd_run = 1'b0;
      #(period);
    end

    clear_seen  = 1'b0;
    quiet_loads = 0;
    skew_enable = 1'b1;
    known_fault = kind == UNSUPPORTED;
    fault_words = 0;
    @(posedge clk_core);
    fall_edge      = $time;
    expected_clear = fall_edge + 9 * CORE_PERIOD;
    #($urandom_range(50, 300));
    rst_core_n    = 1'b0;
    rises_at_stop = dmd_rises;
    if (kind == UNSUPPORTED) begin
      dmd_run = 1'b0;
      fork
        begin
          #(odd_time(expected_clear - restart_lead) - $time);
          dmd_run = 1'b1;
        end
      join_none
    end
    core_cycles($urandom_range(4, 14));
    #($urandom_range(50, 300));
    rst_core_n = 1'b1;
    wait (clear_seen);
    wait (rst_core_sync_n === 1'b1);
    expected_occasion = 1;
    if (kind == STOPPED) begin
      if (dmd_rises != rises_at_stop) begin
        fail($sformatf("%s: clk_dmd rose while stopped", what));
      end
      core_cycles($urandom_range(0, 16));
      #(odd_time($time + $urandom_range(1, 600)) - $time);
      dmd_run = 1'b1;
    end
    wait (core_ready === 1'b1);
    core_cycles(2);
    skew_enable = 1'b0;
    ready_hold  = 1'b0;
    repeat (40) @(negedge clk_dmd);

    if (clear_time != expected_clear) begin
      fail($sformatf("%s: core reset cleared the hand-off at %0t, expected %0t", what, clear_time,
                     expected_clear));
    end
    if (ho_valid) begin
      fail($sformatf("%s: ho_valid high 40 clk_dmd cycles after the reset", what));
    end
    if (busy) begin
      fail($sformatf("%s: busy after the core reset", what));
    end
    check_pointers(what);
    known_fault = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int seed;
  int running_resets [2];
  int running_skewed [2];
  int stopped_resets;
  int stopped_skewed;
  int stopped_ready;
  int unsupported_shown;
  int unsupported_loaded;
  int unsupported_held;
  int unsupported_fault_words;
  time lead_shown [2];
  time lead_held [2];

  initial begin
    errors = 0;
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
    cfg           = '0;
    cfg.n_id      = 10'd301;
    cfg.ho_shift  = 4'd2;
    cfg.refmap[0] = 7'h01;
    cfg.refmap[1] = 7'h03;
    cfg.refmap[2] = 7'h02;
    cfg.refmap[3] = 7'h37;
    hdr_delay     = 16'sd12;
    hdr_shift     = -16'sd40;
    hdr_dinc      = 32'sd123457;
    hdr_saturated = 1'b0;

    // power-on
    core_cycles(20);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_rx_n   = 1'b1;
    rst_dmd_n  = 1'b1;
    core_cycles(30);
    clean_message("first message");

    // specified use, clk_dmd running at the nominal period and at the limit
    for (int trial = 0; trial < 24; trial++) begin
      string what;
      time   period;
      period = (trial % 2 == 0) ? DMD_NOMINAL : DMD_LIMIT;
      what   = $sformatf("running trial %0d, period %0t", trial, period);
      core_reset(RUNNING, period, trial % 4 < 2, 0, what);
      running_resets[trial % 2]++;
      running_skewed[trial % 2] += int'(held_pointer != 0);
      if (ready_at_clear !== 1'b0) begin
        fail($sformatf("%s: synchronizer shows the core ready at the clear after %0d clk_dmd edges", what,
                       edges_at_clear));
      end
      if (quiet_loads != 0) begin
        fail($sformatf("%s: %0d words loaded in the isolation", what, quiet_loads));
      end
      clean_message({what, ", message after"});
    end

    // Specified use, clk_dmd stopped 1 to 20 core cycles before the fall and
    // restarted 0 to 16 cycles after the core logic's release
    for (int trial = 0; trial < 16; trial++) begin
      string what;
      what = $sformatf("stopped trial %0d", trial);
      core_reset(STOPPED, DMD_NOMINAL, trial % 2, 0, what);
      stopped_resets++;
      stopped_skewed += int'(held_pointer != 0);
      stopped_ready  += int'(ready_at_clear);
      if (quiet_loads != 0) begin
        fail($sformatf("%s: %0d words loaded in the isolation", what, quiet_loads));
      end
      clean_message({what, ", message after"});
    end

    // Known unsupported case (review F3): clk_dmd stops at the fall and
    // restarts up to two periods before the clear. Its outcome is checked,
    // so that a change of it fails the bench. With fewer than two clk_dmd
    // edges after core_ready falls the synchronizer still shows the core
    // ready at the clear, and the skewed read pointer loads a word.
    lead_shown = '{DMD_LIMIT, 0};
    lead_held  = '{DMD_LIMIT, 0};
    for (int trial = 0; trial < 24; trial++) begin
      string what;
      time   lead;
      bit    shown;
      lead = 1 + (trial * (2 * DMD_NOMINAL - 2)) / 23;
      what = $sformatf("unsupported trial %0d, restart %0t before the clear", trial, lead);
      core_reset(UNSUPPORTED, DMD_NOMINAL, 1'b1, lead, what);
      shown = edges_at_clear < 2;
      if (ready_at_clear !== shown) begin
        fail($sformatf("%s: synchronizer shows ready %b at the clear after %0d clk_dmd edges, expected %b", what,
                       ready_at_clear, edges_at_clear, shown));
      end
      if ((quiet_loads != 0) != (shown && held_pointer != 0)) begin
        fail($sformatf("%s: %0d words loaded in the isolation, ready %b, read pointer held at %0d", what,
                       quiet_loads, ready_at_clear, held_pointer));
      end
      if (shown) begin
        unsupported_shown++;
        unsupported_loaded += int'(quiet_loads != 0);
        unsupported_fault_words += fault_words;
        lead_shown[0] = (lead < lead_shown[0]) ? lead : lead_shown[0];
        lead_shown[1] = (lead > lead_shown[1]) ? lead : lead_shown[1];
      end else begin
        unsupported_held++;
        lead_held[0] = (lead < lead_held[0]) ? lead : lead_held[0];
        lead_held[1] = (lead > lead_held[1]) ? lead : lead_held[1];
      end
      clean_message({what, ", message after"});
    end

    $display("specified use, clk_dmd running at %0t ps: %0d core resets (%0d with the read pointer skewed), isolated at every clear, no word loaded",
             DMD_NOMINAL, running_resets[0], running_skewed[0]);
    $display("specified use, clk_dmd running at %0t ps: %0d core resets (%0d with the read pointer skewed), isolated at every clear, no word loaded",
             DMD_LIMIT, running_resets[1], running_skewed[1]);
    $display("specified use, clk_dmd stopped through the reset: %0d core resets (%0d with the read pointer skewed, %0d with the synchronizer frozen at ready), no word loaded",
             stopped_resets, stopped_skewed, stopped_ready);
    $display("KNOWN UNSUPPORTED (review F3): clk_dmd stopped at the core reset and restarted %0t to %0t ps before the clear: %0d of 24 resets, synchronizer still shows the core ready, %0d loaded a word after the clear, %0d link check findings",
             lead_shown[0], lead_shown[1], unsupported_shown, unsupported_loaded, unsupported_fault_words);
    $display("KNOWN UNSUPPORTED (review F3): restarted %0t to %0t ps before the clear: %0d of 24 resets, two clk_dmd edges before the clear, isolated",
             lead_held[0], lead_held[1], unsupported_held);
    if (unsupported_shown == 0 || unsupported_loaded == 0 || unsupported_held == 0) begin
      fail("the unsupported case did not show both outcomes");
    end
    if (running_skewed[0] == 0 || running_skewed[1] == 0 || stopped_skewed == 0) begin
      fail("no core reset of a specified use with the read pointer skewed");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(4_000_000_000);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
