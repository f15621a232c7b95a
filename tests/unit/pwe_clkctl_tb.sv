// ===========================================================================
// pwe_clkctl_tb.sv : unit testbench of the clock and reset controller
// ===========================================================================

`timescale 1ps / 1ps

module pwe_clkctl_tb;

  localparam time CORE_HALF = 355;
  localparam time RX_HALF   = 16276;
  localparam time DMD_HALF  = 509;
  localparam time SCAN_HALF = 5000;

  // -------------------------------------------------------------------------
  // Clocks and unit under test
  // -------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic       clk_rx   = 1'b0;
  logic       clk_dmd  = 1'b0;
  logic       clk_scan = 1'b0;
  logic       scan_mode;
  logic       rst_core_n;
  logic       rst_cfg_n;
  logic       rst_rx_n;
  logic       rst_dmd_n;
  logic       ring_wake;
  logic       replay_wake;
  logic       replay_active;
  logic [6:0] event_strobe;
  logic [6:0] event_level;
  logic       clk_aon;
  logic       clk_ring;
  logic       clk_replay;
  logic       clk_cfg;
  logic       clk_rx_tree;
  logic       clk_dmd_tree;
  logic       rst_core_sync_n;
  logic       rst_cfg_sync_n;
  logic       rst_rx_sync_n;
  logic       rst_dmd_sync_n;
  logic       cfg_phase;

  always #CORE_HALF clk_core = ~clk_core;
  always #RX_HALF   clk_rx   = ~clk_rx;
  always #DMD_HALF  clk_dmd  = ~clk_dmd;
  always #SCAN_HALF clk_scan = ~clk_scan;

  pwe_clkctl dut (
    .clk_core        (clk_core),
    .clk_rx          (clk_rx),
    .clk_dmd         (clk_dmd),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_rx_n        (rst_rx_n),
    .rst_dmd_n       (rst_dmd_n),
    .ring_wake       (ring_wake),
    .replay_wake     (replay_wake),
    .replay_active   (replay_active),
    .event_strobe    (event_strobe),
    .event_level     (event_level),
    .clk_aon         (clk_aon),
    .clk_ring        (clk_ring),
    .clk_replay      (clk_replay),
    .clk_cfg         (clk_cfg),
    .clk_rx_tree     (clk_rx_tree),
    .clk_dmd_tree    (clk_dmd_tree),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_cfg_sync_n  (rst_cfg_sync_n),
    .rst_rx_sync_n   (rst_rx_sync_n),
    .rst_dmd_sync_n  (rst_dmd_sync_n),
    .cfg_phase       (cfg_phase)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // -------------------------------------------------------------------------
  // Monitors in functional mode
  // -------------------------------------------------------------------------

  time last_core_rise;
  int  core_edges_since_cfg_release;
  int  core_edges_since_core_release;
  int  cfg_edges_since_release;
  int  rx_edges_since_release;
  int  dmd_edges_since_release;
  int  cfg_rises;
  int  ring_rises;
  int  replay_rises;

  always @(posedge clk_core) begin
    last_core_rise = $time;
  end

  always @(posedge clk_aon or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      core_edges_since_cfg_release <= 0;
    end else begin
      core_edges_since_cfg_release <= core_edges_since_cfg_release + 1;
    end
  end

  always @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_edges_since_core_release <= 0;
    end else begin
      core_edges_since_core_release <= core_edges_since_core_release + 1;
    end
  end

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_edges_since_release <= 0;
    end else begin
      cfg_edges_since_release <= cfg_edges_since_release + 1;
    end
  end

  always @(posedge clk_rx_tree or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_edges_since_release <= 0;
    end else begin
      rx_edges_since_release <= rx_edges_since_release + 1;
    end
  end

  always @(posedge clk_dmd_tree or negedge rst_dmd_n) begin
    if (!rst_dmd_n) begin
      dmd_edges_since_release <= 0;
    end else begin
      dmd_edges_since_release <= dmd_edges_since_release + 1;
    end
  end

  // each synchronized reset is released at the second edge of its clock
  always @(posedge rst_core_sync_n) begin
    if (!scan_mode && core_edges_since_core_release != 2) begin
      fail($sformatf("core reset released after %0d edges", core_edges_since_core_release));
    end
  end

  always @(posedge rst_cfg_sync_n) begin
    if (!scan_mode && cfg_edges_since_release != 2) begin
      fail($sformatf("cfg reset released after %0d clk_cfg edges", cfg_edges_since_release));
    end
  end

  always @(posedge rst_rx_sync_n) begin
    if (!scan_mode && rx_edges_since_release != 2) begin
      fail($sformatf("rx reset released after %0d edges", rx_edges_since_release));
    end
  end

  always @(posedge rst_dmd_sync_n) begin
    if (!scan_mode && dmd_edges_since_release != 2) begin
      fail($sformatf("dmd reset released after %0d edges", dmd_edges_since_release));
    end
  end

  // clk_cfg rises with clk_core, first at the third core edge after release
  always @(posedge clk_cfg) begin
    cfg_rises++;
    if (!scan_mode) begin
      if ($time != last_core_rise) begin
        fail("clk_cfg rises apart from clk_core");
      end
      if (!rst_cfg_n) begin
        fail("clk_cfg rises while rst_cfg_n is low");
      end else if (cfg_edges_since_release == 0 && core_edges_since_cfg_release != 3) begin
        fail($sformatf("clk_cfg starts %0d core edges after release", core_edges_since_cfg_release));
      end
    end
  end

  // cfg_phase is high exactly in the core cycles that end on a clk_cfg rise
  always @(posedge clk_core) begin
    logic phase_before;
    logic cfg_before;
    phase_before = cfg_phase;
    cfg_before   = clk_cfg;
    #1;
    if (!scan_mode && phase_before != (!cfg_before && clk_cfg)) begin
      fail($sformatf("cfg_phase %0b at a core edge where clk_cfg goes %0b to %0b",
                     phase_before, cfg_before, clk_cfg));
    end
  end

  // synchronized resets follow their ports down at once; ports are read on
  // both sides of the check so that a reset edge at the same time is skipped
  always @(negedge clk_core) begin
    logic [3:0] ports_before;
    ports_before = {rst_core_n, rst_cfg_n, rst_rx_n, rst_dmd_n};
    #1;
    if (!scan_mode) begin
      if ((!rst_core_n && !ports_before[3] && rst_core_sync_n) ||
          (!rst_cfg_n && !ports_before[2] && rst_cfg_sync_n) ||
          (!rst_rx_n && !ports_before[1] && rst_rx_sync_n) ||
          (!rst_dmd_n && !ports_before[0] && rst_dmd_sync_n)) begin
        fail("synchronized reset inactive while its port is low");
      end
      if (!rst_cfg_n && !ports_before[2] && (clk_cfg || cfg_phase)) begin
        fail("clk_cfg or cfg_phase high while rst_cfg_n is low");
      end
    end
  end

  always @(posedge clk_ring) begin
    ring_rises++;
    if (!scan_mode && $time != last_core_rise) begin
      fail("clk_ring rises apart from clk_core");
    end
  end

  always @(posedge clk_replay) begin
    replay_rises++;
    if (!scan_mode && $time != last_core_rise) begin
      fail("clk_replay rises apart from clk_core");
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // drive a control input a little after the core edge, as a flip-flop would
  task automatic after_edge();
    @(posedge clk_core);
    #100;
  endtask

  task automatic release_reset(input int which);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_cfg_n  = 1'b1;
      2: rst_rx_n   = 1'b1;
      default: rst_dmd_n = 1'b1;
    endcase
  endtask

  task automatic check_all_released(input string when);
    if (!(rst_core_sync_n && rst_cfg_sync_n && rst_rx_sync_n && rst_dmd_sync_n)) begin
      fail($sformatf("resets not all released %s: core %0b cfg %0b rx %0b dmd %0b", when,
                     rst_core_sync_n, rst_cfg_sync_n, rst_rx_sync_n, rst_dmd_sync_n));
    end
  endtask

  task automatic check_gated(input int ring_wanted, input int replay_wanted, input string what);
    core_cycles(10);
    #1;
    if (ring_rises != ring_wanted || replay_rises != replay_wanted) begin
      fail($sformatf("%s: %0d ring and %0d replay edges, expected %0d and %0d", what,
                     ring_rises, replay_rises, ring_wanted, replay_wanted));
    end
    ring_rises   = 0;
    replay_rises = 0;
  endtask

  int order [4];
  int permutation;
  int cfg_before_reset;

  initial begin
    errors        = 0;
    scan_mode     = 1'b0;
    ring_wake     = 1'b0;
    replay_wake   = 1'b0;
    replay_active = 1'b0;
    event_strobe  = '0;
    rst_core_n    = 1'b0;
    rst_cfg_n     = 1'b0;
    rst_rx_n      = 1'b0;
    rst_dmd_n     = 1'b0;
    cfg_rises     = 0;

    // power-on with every order of the four reset releases
    for (permutation = 0; permutation < 24; permutation++) begin
      int pool [$];
      int rest;
      pool = '{0, 1, 2, 3};
      rest = permutation;
      for (int slot = 0; slot < 4; slot++) begin
        int pick;
        pick        = rest % (4 - slot);
        rest        = rest / (4 - slot);
        order[slot] = pool[pick];
        pool.delete(pick);
      end
      #($urandom_range(100, 900));
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
      rst_rx_n   = 1'b0;
      rst_dmd_n  = 1'b0;
      cfg_rises  = 0;
      core_cycles(8);
      if (cfg_rises != 0) begin
        fail("clk_cfg runs while rst_cfg_n is low");
      end
      for (int slot = 0; slot < 4; slot++) begin
        #($urandom_range(0, 40_000));
        release_reset(order[slot]);
      end
      #120_000;
      check_all_released($sformatf("after order %0d %0d %0d %0d",
                                   order[0], order[1], order[2], order[3]));
    end

    // configuration reset alone, with the other domains running
    core_cycles(20);
    #($urandom_range(1, 700));
    rst_cfg_n = 1'b0;
    #1;
    cfg_before_reset = cfg_rises;
    core_cycles(30);
    if (cfg_rises != cfg_before_reset) begin
      fail("clk_cfg runs during the configuration reset");
    end
    if (!(rst_core_sync_n && rst_rx_sync_n && rst_dmd_sync_n)) begin
      fail("configuration reset disturbed another domain");
    end
    #($urandom_range(1, 700));
    rst_cfg_n = 1'b1;
    core_cycles(10);
    check_all_released("after the configuration reset");

    // root gates
    ring_rises   = 0;
    replay_rises = 0;
    core_cycles(30);
    check_gated(0, 0, "both branches idle");
    after_edge();
    ring_wake = 1'b1;
    after_edge();
    ring_wake = 1'b0;
    check_gated(1, 0, "one ring wake");
    after_edge();
    replay_wake = 1'b1;
    after_edge();
    replay_wake = 1'b0;
    check_gated(0, 1, "one replay wake");
    after_edge();
    replay_active = 1'b1;
    core_cycles(9);
    #100;
    replay_active = 1'b0;
    check_gated(9, 9, "nine replay cycles");

    // event stretchers
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      int level_cycles;
      level_cycles = 0;
      after_edge();
      event_strobe[bit_index] = 1'b1;
      after_edge();
      event_strobe[bit_index] = 1'b0;
      if (event_level != (7'b1 << bit_index)) begin
        fail($sformatf("event_level %b in the cycle after strobe %0d", event_level, bit_index));
      end
      level_cycles = 1;
      for (int cycle = 0; cycle < 4; cycle++) begin
        after_edge();
        if (event_level != 0) begin
          level_cycles++;
        end
      end
      if (level_cycles != 1) begin
        fail($sformatf("event %0d stretched to %0d cycles after the strobe", bit_index, level_cycles));
      end
    end

    // shift mode: every tree follows clk_scan, resets held inactive
    after_edge();
    scan_mode  = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_rx_n   = 1'b0;
    rst_dmd_n  = 1'b0;

    // the gates take their test enable in the next low phase of the clock
    @(negedge clk_scan);
    #1;
    for (int sample = 0; sample < 400; sample++) begin
      // sample away from the clk_scan edges
      #($urandom_range(1, 3000));
      if ($time % SCAN_HALF == 0) begin
        #1;
      end
      if ({clk_aon, clk_ring, clk_replay, clk_cfg, clk_rx_tree, clk_dmd_tree} != {6{clk_scan}}) begin
        fail($sformatf("trees %b with clk_scan %b", {clk_aon, clk_ring, clk_replay, clk_cfg,
                       clk_rx_tree, clk_dmd_tree}, clk_scan));
      end
      if (!(rst_core_sync_n && rst_cfg_sync_n && rst_rx_sync_n && rst_dmd_sync_n)) begin
        fail("synchronized reset active in shift mode");
      end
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
    #50_000_000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
