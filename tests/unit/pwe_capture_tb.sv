// ===========================================================================
// pwe_capture_tb.sv : unit testbench of the capture unit
// ===========================================================================

`timescale 1ps / 1ps

module pwe_capture_tb;

  import pwe_pkg::*;

  localparam time CORE_HALF = 355;
  localparam time RX_HALF   = 16276;

  // -------------------------------------------------------------------------
  // Clocks and unit under test
  // -------------------------------------------------------------------------

  logic              clk_core = 1'b0;
  logic              clk_rx   = 1'b0;
  logic              clk_ring;
  logic              rst_core_n;
  logic              rst_rx_n;
  logic              rst_rx_sync_n;
  logic [127:0]      rx_data;
  logic              rx_valid;
  logic              rx_last;
  logic              cmd_arm;
  logic              cfg_isolate;
  logic              arm_event;
  logic              arm_accept;
  logic              accept_allowed;
  logic              ring_wake;
  logic              replay_wake;
  logic              ring_wr_en;
  logic [SLOT_W-1:0] ring_wr_slot;
  logic [127:0]      ring_wr_data;
  logic              start_replay;
  logic [SLOT_W-1:0] last_slot;
  logic              armed;
  logic              ev_captured;
  logic              ev_early_last;
  logic              ev_rx_reset;

  always #CORE_HALF clk_core = ~clk_core;
  always #RX_HALF   clk_rx   = ~clk_rx;

  // ring branch gated as in the clock controller
  pwe_clock_gate u_gate_ring (
    .clk         (clk_core),
    .enable      (ring_wake),
    .test_enable (1'b0),
    .gclk        (clk_ring)
  );

  // receive reset synchronized as in the clock controller
  pwe_reset_sync u_rst_rx (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_rx_sync_n)
  );

  // sequencer stand-in
  assign arm_accept = arm_event & ~armed & accept_allowed;

  pwe_capture dut (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_sync_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_last       (rx_last),
    .clk_aon       (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .cmd_arm       (cmd_arm),
    .cfg_isolate   (cfg_isolate),
    .arm_event     (arm_event),
    .arm_accept    (arm_accept),
    .ring_wake     (ring_wake),
    .replay_wake   (replay_wake),
    .ring_wr_en    (ring_wr_en),
    .ring_wr_slot  (ring_wr_slot),
    .ring_wr_data  (ring_wr_data),
    .start_replay  (start_replay),
    .last_slot     (last_slot),
    .armed         (armed),
    .ev_captured   (ev_captured),
    .ev_early_last (ev_early_last),
    .ev_rx_reset   (ev_rx_reset)
  );

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------

  int          errors;
  int          words_sent;
  int          words_total;
  int          reset_burst;
  int          words_written;
  int          captured_count;
  int          early_count;
  int          rx_reset_count;
  int          replay_count;
  int          arm_events;
  logic [127:0] sent_data [$];
  logic [SLOT_W-1:0] previous_slot;
  logic [SLOT_W-1:0] final_slot;
  logic [SLOT_W-1:0] replay_slot;
  logic        rx_reset_seen;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      // every change of ring state must open the ring gate
      if ((ring_wr_en | ev_captured | ev_early_last | ev_rx_reset) && !ring_wake) begin
        fail("ring event without ring_wake");
      end
      if ((start_replay | arm_event) && !replay_wake) begin
        fail("replay event without replay_wake");
      end
      if (start_replay !== ev_captured) begin
        fail("start_replay and ev_captured differ");
      end
      if (arm_event) begin
        arm_events++;
      end
      if (ring_wr_en) begin
        if (rx_reset_seen) begin
          fail("ring write after the receive reset aborted capture");
        end else if (words_written >= sent_data.size()) begin
          fail("ring write without a sample");
        end else if (ring_wr_data !== sent_data[words_written]) begin
          fail($sformatf("word %0d data mismatch", words_written));
        end
        if (words_written > 0 && int'(ring_wr_slot) != (int'(previous_slot) + 1) % RING_SLOTS) begin
          fail($sformatf("word %0d at slot %0d after slot %0d", words_written, ring_wr_slot, previous_slot));
        end
        previous_slot = ring_wr_slot;
        final_slot    = ring_wr_slot;
        words_written++;
      end
      if (ev_captured) begin
        captured_count++;
        replay_slot = last_slot;
      end
      if (start_replay) begin
        replay_count++;
      end
      if (ev_early_last) begin
        early_count++;
      end
      if (ev_rx_reset) begin
        rx_reset_count++;
        rx_reset_seen = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // One clk_cfg cycle of the arm command. It passes two flip-flops on
  // clk_aon, so the event is seen at the third core edge, unless a
  // configuration reset isolates clk_cfg.
  task automatic arm(input logic allowed);
    int event_edge;
    event_edge = 0;
    @(negedge clk_core);
    accept_allowed = allowed;
    cmd_arm        = 1'b1;
    for (int edge_index = 1; edge_index <= 7; edge_index++) begin
      @(posedge clk_core);
      if (arm_event) begin
        if (event_edge != 0) begin
          fail("arm event longer than one core cycle");
        end
        event_edge = edge_index;
      end
      if (edge_index == 2) begin
        @(negedge clk_core);
        cmd_arm = 1'b0;
      end
    end
    if (event_edge != (cfg_isolate ? 0 : 3)) begin
      fail($sformatf("arm event at core edge %0d after the command, expected %0d", event_edge,
                     cfg_isolate ? 0 : 3));
    end
  endtask

  task automatic send_words(input int count, input int last_at, input bit gaps);
    for (int word = 1; word <= count; word++) begin
      if (gaps && ($urandom_range(0, 3) == 0)) begin
        @(posedge clk_rx);
        #1000;
        rx_valid = 1'b0;
      end
      @(posedge clk_rx);
      #1000;
      rx_valid = 1'b1;
      rx_data  = {$urandom, $urandom, $urandom, $urandom};
      rx_last  = (word == last_at);
      sent_data.push_back(rx_data);
      words_sent++;
      words_total++;
    end
    @(posedge clk_rx);
    #1000;
    rx_valid = 1'b0;
    rx_last  = 1'b0;
    repeat (2) @(posedge clk_rx);
  endtask

  task automatic clear_counts();
    sent_data.delete();
    words_sent     = 0;
    words_written  = 0;
    captured_count = 0;
    early_count    = 0;
    rx_reset_count = 0;
    replay_count   = 0;
    arm_events     = 0;
    rx_reset_seen  = 1'b0;
  endtask

  task automatic expect_count(input string name, input int seen, input int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s: %0d, expected %0d", name, seen, wanted));
    end
  endtask

  // arm, send a burst with rx_last on word last_at, check the outcome
  task automatic capture(input int words, input int last_at, input bit gaps);
    bit complete;
    clear_counts();
    arm(1'b1);
    if (!armed) begin
      fail("not armed after an accepted arm");
    end
    send_words(words, last_at, gaps);
    complete = (last_at >= RING_SLOTS);
    expect_count($sformatf("arm events (burst %0d)", last_at), arm_events, 1);
    expect_count($sformatf("words written (burst %0d)", last_at), words_written, last_at);
    expect_count($sformatf("captured (burst %0d)", last_at), captured_count, complete ? 1 : 0);
    expect_count($sformatf("replay starts (burst %0d)", last_at), replay_count, complete ? 1 : 0);
    expect_count($sformatf("early last (burst %0d)", last_at), early_count, complete ? 0 : 1);
    if (armed) begin
      fail($sformatf("still armed after rx_last (burst %0d)", last_at));
    end
    if (complete && (replay_slot != final_slot || last_slot != final_slot)) begin
      fail($sformatf("last_slot %0d and %0d, last word at slot %0d", replay_slot, last_slot, final_slot));
    end
  endtask

  // core reset from the clock controller, held for count core cycles
  task automatic core_reset(input int count);
    @(posedge clk_core);
    #100;
    rst_core_n = 1'b0;
    core_cycles(count);
    #100;
    rst_core_n = 1'b1;
  endtask

  initial begin
    errors         = 0;
    cfg_isolate    = 1'b0;
    words_total    = 0;
    rst_core_n     = 1'b0;
    rst_rx_n       = 1'b0;
    rx_valid       = 1'b0;
    rx_last        = 1'b0;
    rx_data        = '0;
    cmd_arm        = 1'b0;
    accept_allowed = 1'b0;
    clear_counts();
    core_cycles(5);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_rx);
    rst_rx_n = 1'b1;
    repeat (6) @(posedge clk_rx);
    core_cycles(10);

    // samples while idle are ignored
    send_words(20, 20, 1'b0);
    expect_count("idle writes", words_written, 0);
    expect_count("idle events", captured_count + early_count, 0);

    // a rejected arm changes nothing
    clear_counts();
    arm(1'b0);
    send_words(5, 5, 1'b0);
    expect_count("writes after rejected arm", words_written, 0);
    if (armed) begin
      fail("armed after a rejected arm");
    end

    // rx_last at words 1, 4,607 and 4,608, then past a full ring
    capture(1, 1, 1'b0);
    capture(RING_SLOTS - 1, RING_SLOTS - 1, 1'b1);
    capture(RING_SLOTS, RING_SLOTS, 1'b0);
    capture(RING_SLOTS + 400, RING_SLOTS + 400, 1'b1);

    // receive reset in mid-capture, with the toggle set, whose clear must
    // not be taken as one more sample
    clear_counts();
    arm(1'b1);
    reset_burst = (words_total % 2 == 0) ? 2001 : 2000;
    send_words(reset_burst, 0, 1'b0);
    #7000;
    rst_rx_n = 1'b0;
    repeat (3) @(posedge clk_rx);
    #1000;
    rst_rx_n = 1'b1;
    repeat (6) @(posedge clk_rx);
    expect_count("receive reset events", rx_reset_count, 1);
    expect_count("replay starts after receive reset", replay_count, 0);
    if (armed) begin
      fail("armed after receive reset");
    end
    expect_count("writes before receive reset", words_written, reset_burst);

    // an arm while the receive side is in reset ends at once
    clear_counts();
    rst_rx_n = 1'b0;
    arm(1'b1);
    expect_count("receive reset events while held", rx_reset_count, 1);
    @(posedge clk_rx);
    rst_rx_n = 1'b1;
    repeat (6) @(posedge clk_rx);

    // capture works again after the receive reset
    capture(RING_SLOTS, RING_SLOTS, 1'b1);

    // no arm command is taken while a configuration reset isolates clk_cfg
    clear_counts();
    @(negedge clk_core);
    cfg_isolate = 1'b1;
    arm(1'b1);
    expect_count("arm events during configuration isolation", arm_events, 0);
    if (armed) begin
      fail("armed during configuration isolation");
    end
    send_words(5, 5, 1'b0);
    expect_count("writes during configuration isolation", words_written, 0);

    // an arm presented in the cycle after the isolation is lifted is taken
    @(posedge clk_core);
    #100;
    cfg_isolate = 1'b0;
    capture(RING_SLOTS, RING_SLOTS, 1'b0);

    // core reset in mid-capture ends the capture and starts no replay
    clear_counts();
    arm(1'b1);
    send_words(300, 0, 1'b1);
    core_reset(6);
    if (armed) begin
      fail("armed after a core reset");
    end
    send_words(20, 20, 1'b0);
    expect_count("writes after core reset", words_written, 300);
    expect_count("replay starts after core reset", replay_count, 0);
    expect_count("early last after core reset", early_count, 0);

    // an arm in the first cycle after the core reset ends is taken
    clear_counts();
    core_reset(4);
    capture(RING_SLOTS, RING_SLOTS, 1'b1);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000_000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
