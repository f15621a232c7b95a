// ===========================================================================
// pwe_rx_reset_crossing_tb.sv : receive reset against the last word's take
// ===========================================================================

`timescale 1ps / 1ps

module pwe_rx_reset_crossing_tb;

  import pwe_pkg::*;

  localparam realtime CORE_PERIOD = 709.22;
  localparam realtime RX_PERIOD   = 32552.08;
  localparam time     RX_ALIGN    = 550;
  localparam time     WINDOW      = 60;
  localparam time     SWEEP_START = 10;
  localparam time     SWEEP_END   = 3010;
  localparam time     SWEEP_STEP  = 20;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_rx   = 1'b0;
  logic clk_ring;

  // edges placed from the start, so the rounding to 1 ps does not add up
  task automatic run_clock(ref logic clock, input realtime period, input realtime offset);
    realtime next_edge;
    next_edge = offset;
    forever begin
      #(next_edge - $realtime);
      clock = ~clock;
      next_edge += period / 2.0;
    end
  endtask

  initial run_clock(clk_core, CORE_PERIOD, 300.0);

  // clk_rx is stopped between occasions and restarted at one phase of
  // clk_core, so that every step of the sweep meets the same take edge. The
  // phase keeps R off the clk_core edges, where the first toggle stage
  // would take the simulator's event order for a setup check.
  bit rx_run = 1'b0;

  initial begin
    realtime next_edge;
    forever begin
      wait (rx_run);
      next_edge = $realtime;
      while (rx_run) begin
        #(next_edge - $realtime);
        clk_rx = 1'b1;
        next_edge += RX_PERIOD / 2.0;
        #(next_edge - $realtime);
        clk_rx = 1'b0;
        next_edge += RX_PERIOD / 2.0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Receive reset synchronizer, ring gate and capture unit
  // -------------------------------------------------------------------------

  logic              rst_core_n = 1'b0;
  logic              rst_rx_n   = 1'b0;
  logic              rst_rx_sync_n;
  logic [127:0]      rx_data    = '0;
  logic              rx_valid   = 1'b0;
  logic              rx_last    = 1'b0;
  logic              cmd_arm    = 1'b0;
  logic              arm_event;
  logic              arm_accept;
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

  pwe_reset_sync u_rst_rx (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_rx_sync_n)
  );

  pwe_clock_gate u_gate_ring (
    .clk         (clk_core),
    .enable      (ring_wake),
    .test_enable (1'b0),
    .gclk        (clk_ring)
  );

  // sequencer stand-in: idle, so every arm is accepted
  assign arm_accept = arm_event & ~armed;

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
    .cfg_isolate   (1'b0),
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

  int errors;
  int step_errors;

  task automatic fail(input string message);
    errors++;
    step_errors++;
    if (errors <= 40) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // -------------------------------------------------------------------------
  // Stability of the sample register around each take
  // -------------------------------------------------------------------------

  // The core samples sample_data and sample_last without a synchronizer, in
  // the take that the synchronized toggle qualifies. Zero-delay RTL has no
  // setup or hold, so any change within 60 ps of a take edge is an error: on
  // the layout the clear's skew over the sample flip-flops is that wide.
  time data_changed;
  time take_edge;
  time last_take;
  time last_word_edge;
  bit  take_seen;
  int  unstable_takes;

  always @(dut.sample_data or dut.sample_last) begin
    data_changed = $time;
    if (take_seen && $time <= take_edge + WINDOW) begin
      unstable_takes++;
      fail($sformatf("sample register changed %0d ps after a take edge", $time - take_edge));
    end
  end

  always @(posedge clk_ring) begin
    if (dut.take === 1'b1) begin
      if ($time - data_changed < WINDOW) begin
        unstable_takes++;
        fail($sformatf("sample register changed %0d ps before a take edge", $time - data_changed));
      end
      take_seen = 1'b1;
      take_edge = $time;
      last_take = $time;
    end
  end

  // -------------------------------------------------------------------------
  // Outcome of each occasion
  // -------------------------------------------------------------------------

  logic [127:0]      sent_data [$];
  logic [127:0]      written_data [$];
  logic [SLOT_W-1:0] written_slot [$];
  logic [SLOT_W-1:0] replay_slot;
  int                captured_count;
  int                replay_count;
  int                early_count;
  int                rx_reset_count;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (ring_wr_en) begin
        written_data.push_back(ring_wr_data);
        written_slot.push_back(ring_wr_slot);
      end
      if (ev_captured) begin
        captured_count++;
      end
      if (start_replay) begin
        replay_count++;
        replay_slot = last_slot;
      end
      if (ev_early_last) begin
        early_count++;
      end
      if (ev_rx_reset) begin
        rx_reset_count++;
      end
    end
  end

  task automatic clear_counts();
    sent_data.delete();
    written_data.delete();
    written_slot.delete();
    captured_count = 0;
    replay_count   = 0;
    early_count    = 0;
    rx_reset_count = 0;
  endtask

  // outcome tallies over the sweep
  int reset_alone;
  int captured_alone;
  int both_outcomes;
  int no_outcome;
  int bad_replays;

  task automatic check_outcome();
    int last_index;
    if (early_count != 0) begin
      fail($sformatf("EARLY_LAST raised %0d times", early_count));
    end
    if (replay_count != captured_count) begin
      fail($sformatf("%0d replay starts with %0d CAPTURED events", replay_count, captured_count));
    end
    if (armed) begin
      fail("still armed after the receive reset");
    end

    if (rx_reset_count == 1 && captured_count == 0 && replay_count == 0) begin
      reset_alone++;
    end else if (captured_count == 1 && rx_reset_count == 0) begin
      captured_alone++;
    end else if (rx_reset_count == 0 && captured_count == 0) begin
      no_outcome++;
      fail("capture ended with no event");
    end else begin
      both_outcomes++;
      fail($sformatf("%0d RX_RESET and %0d CAPTURED events", rx_reset_count, captured_count));
    end

    // a replay runs on the words as received
    if (replay_count != 0) begin
      last_index = RING_SLOTS - 1;
      if (written_data.size() != RING_SLOTS) begin
        bad_replays++;
        fail($sformatf("replay after %0d ring writes, %0d words sent", written_data.size(), RING_SLOTS));
      end else if (written_data[last_index] !== sent_data[last_index]) begin
        bad_replays++;
        fail($sformatf("last word written as %h, sent %h", written_data[last_index], sent_data[last_index]));
      end else if (replay_slot !== written_slot[last_index]) begin
        bad_replays++;
        fail($sformatf("replay from last slot %0d, last word at slot %0d", replay_slot,
                       written_slot[last_index]));
      end else begin
        for (int word = 0; word < last_index; word++) begin
          if (written_data[word] !== sent_data[word]) begin
            bad_replays++;
            fail($sformatf("word %0d written as %h, sent %h", word, written_data[word], sent_data[word]));
            break;
          end
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic rx_cycles(input int count);
    repeat (count) @(posedge clk_rx);
  endtask

  // arm command held for two core edges, as clk_cfg holds it
  task automatic arm();
    @(negedge clk_core);
    cmd_arm = 1'b1;
    core_cycles(2);
    @(negedge clk_core);
    cmd_arm = 1'b0;
    core_cycles(4);
    if (!armed) begin
      fail("not armed after the arm command");
    end
  endtask

  // Core and receive resets released, capture armed, a full burst sent, and
  // the receive reset pin pulled low offset ps after the clk_rx edge R that
  // takes the last word.
  task automatic occasion(input time offset);
    logic [127:0] word_data;
    clear_counts();
    step_errors = 0;
    rst_rx_n    = 1'b0;
    rx_run      = 1'b0;
    core_cycles(60);
    @(posedge clk_core);
    #100;
    rst_core_n = 1'b0;
    core_cycles(4);
    #100;
    rst_core_n = 1'b1;

    @(posedge clk_core);
    #(RX_ALIGN);
    rx_run = 1'b1;
    rx_cycles(2);
    #1000;
    rst_rx_n = 1'b1;
    rx_cycles(10);
    arm();

    // words 1 to 4,608, the last with rx_last
    for (int word = 1; word <= RING_SLOTS; word++) begin
      @(posedge clk_rx);
      #1000;
      word_data = {$urandom, $urandom, $urandom, $urandom};
      word_data[0] = 1'b1;
      rx_valid = 1'b1;
      rx_data  = word_data;
      rx_last  = (word == RING_SLOTS);
      sent_data.push_back(word_data);
    end

    @(posedge clk_rx);
    last_word_edge = $time;
    fork
      begin
        #(offset);
        rst_rx_n = 1'b0;
      end
      begin
        #1000;
        rx_valid = 1'b0;
        rx_last  = 1'b0;
      end
    join

    core_cycles(20);
    check_outcome();
    if (step_errors != 0) begin
      $display("step: rst_rx_n fell %0d ps after R, last take %0d ps after R, %0d errors", offset,
               last_take - last_word_edge, step_errors);
    end
  endtask

  // the sweep starts 10 ps after R, so that no fall shares R's time step
  int steps;

  initial begin
    errors         = 0;
    unstable_takes = 0;
    take_seen      = 1'b0;
    data_changed   = 0;
    reset_alone    = 0;
    captured_alone = 0;
    both_outcomes  = 0;
    no_outcome     = 0;
    bad_replays    = 0;
    steps          = 0;
    core_cycles(10);

    for (time offset = SWEEP_START; offset <= SWEEP_END; offset += SWEEP_STEP) begin
      occasion(offset);
      steps++;
    end

    $display("%0d steps: %0d RX_RESET alone, %0d CAPTURED alone, %0d both, %0d none, %0d bad replays",
             steps, reset_alone, captured_alone, both_outcomes, no_outcome, bad_replays);
    $display("%0d takes with the sample register changing within %0d ps", unstable_takes, WINDOW);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd40_000_000_000);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
