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
  logic       functional_clocks = 1'b1;
  logic       scan_clock        = 1'b1;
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
  logic       rst_config_sync_n;
  logic       rst_rx_sync_n;
  logic       rst_dmd_sync_n;
  logic       core_isolate;
  logic       cfg_isolate;
  logic       cfg_phase;

  // a stopped clock stays low after its last whole high phase
  always #CORE_HALF clk_core = ~clk_core & functional_clocks;
  always #RX_HALF   clk_rx   = ~clk_rx & functional_clocks;
  always #DMD_HALF  clk_dmd  = ~clk_dmd & functional_clocks;
  always #SCAN_HALF clk_scan = ~clk_scan & scan_clock;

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
    .rst_core_sync_n   (rst_core_sync_n),
    .rst_cfg_sync_n    (rst_cfg_sync_n),
    .rst_config_sync_n (rst_config_sync_n),
    .rst_rx_sync_n     (rst_rx_sync_n),
    .rst_dmd_sync_n    (rst_dmd_sync_n),
    .core_isolate      (core_isolate),
    .cfg_isolate       (cfg_isolate),
    .cfg_phase         (cfg_phase)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // The controller's state is undefined from the entry into shift mode
  // until the resets after it have acted, and the monitors rest meanwhile.
  logic scrambled = 1'b0;

  function automatic logic monitored();
    return !scan_mode && !scrambled;
  endfunction

  // -------------------------------------------------------------------------
  // Monitors in functional mode
  // -------------------------------------------------------------------------

  time last_core_rise;
  int  core_edges_since_cfg_release;
  int  core_edges_since_core_release;
  int  cfg_edges_since_release;
  int  rx_edges_since_release;
  int  dmd_edges_since_release;
  int  core_edges_since_core_fall;
  int  core_edges_since_cfg_fall;
  int  core_low_edges;
  int  core_high_edges;
  int  cfg_low_edges;
  int  cfg_high_edges;
  time last_cfg_rise;
  time last_cfg_fall;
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

  always @(posedge clk_aon or posedge rst_core_n) begin
    if (rst_core_n) begin
      core_edges_since_core_fall <= 0;
    end else begin
      core_edges_since_core_fall <= core_edges_since_core_fall + 1;
    end
  end

  always @(posedge clk_aon or posedge rst_cfg_n) begin
    if (rst_cfg_n) begin
      core_edges_since_cfg_fall <= 0;
    end else begin
      core_edges_since_cfg_fall <= core_edges_since_cfg_fall + 1;
    end
  end

  // length of the last pulse and of the time settled before it
  always @(posedge rst_core_n) core_low_edges = core_edges_since_core_fall;
  always @(negedge rst_core_n) core_high_edges = core_edges_since_core_release;
  always @(posedge rst_cfg_n) cfg_low_edges = core_edges_since_cfg_fall;
  always @(negedge rst_cfg_n) cfg_high_edges = core_edges_since_cfg_release;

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

  // The core reset is released at core edge 5 of the rise, the others at
  // the second edge of their own clock.
  always @(posedge rst_core_sync_n) begin
    if (monitored() && rst_core_n && core_edges_since_core_release != 5) begin
      fail($sformatf("core reset released after %0d edges", core_edges_since_core_release));
    end
  end

  always @(posedge rst_cfg_sync_n) begin
    if (monitored() && cfg_edges_since_release != 2) begin
      fail($sformatf("cfg reset released after %0d clk_cfg edges", cfg_edges_since_release));
    end
  end

  always @(posedge rst_rx_sync_n) begin
    if (monitored() && rx_edges_since_release != 2) begin
      fail($sformatf("rx reset released after %0d edges", rx_edges_since_release));
    end
  end

  always @(posedge rst_dmd_sync_n) begin
    if (monitored() && dmd_edges_since_release != 2) begin
      fail($sformatf("dmd reset released after %0d edges", dmd_edges_since_release));
    end
  end

  // clk_cfg rises with clk_core, last at core edge 3 of the fall and first
  // again at core edge 6 of the rise, and has no shortened pulse
  always @(posedge clk_cfg) begin
    cfg_rises++;
    if (monitored()) begin
      if ($time != last_core_rise) begin
        fail("clk_cfg rises apart from clk_core");
      end
      if ($time - last_cfg_fall < 2 * CORE_HALF) begin
        fail($sformatf("clk_cfg low for %0t only", $time - last_cfg_fall));
      end
      if (!rst_cfg_n) begin
        if (core_edges_since_cfg_fall > 3) begin
          fail($sformatf("clk_cfg rises at core edge %0d of the configuration reset",
                         core_edges_since_cfg_fall));
        end
      end else if (cfg_edges_since_release == 0 && core_edges_since_cfg_release != 6) begin
        fail($sformatf("clk_cfg starts %0d core edges after release", core_edges_since_cfg_release));
      end
    end
    last_cfg_rise = $time;
  end

  always @(negedge clk_cfg) begin
    if (monitored() && $time - last_cfg_rise != 2 * CORE_HALF) begin
      fail($sformatf("clk_cfg high for %0t", $time - last_cfg_rise));
    end
    last_cfg_fall = $time;
  end

  // Reset sequence of the interface, checked after each core edge once the
  // input was settled before its change and held at least four cycles.
  always @(posedge clk_core) begin
    int fall;
    int rise;
    #1;
    if (monitored()) begin
      fall = core_edges_since_core_fall;
      rise = core_edges_since_core_release;
      if (!rst_core_n) begin
        if (((fall >= 2 || core_high_edges >= 6) && core_isolate !== (fall >= 2)) ||
            ((fall >= 3 || core_high_edges >= 6) && rst_core_sync_n !== (fall < 3))) begin
          fail($sformatf("core edge %0d of the core reset: isolate %b reset %b", fall,
                         core_isolate, !rst_core_sync_n));
        end
      end else if (core_low_edges >= 4 && rise <= 8 &&
                   (core_isolate !== (rise < 6) || rst_core_sync_n !== (rise >= 5))) begin
        fail($sformatf("core edge %0d of the core release: isolate %b reset %b", rise,
                       core_isolate, !rst_core_sync_n));
      end
      fall = core_edges_since_cfg_fall;
      rise = core_edges_since_cfg_release;
      if (!rst_cfg_n) begin
        if (((fall >= 2 || cfg_high_edges >= 8) && cfg_isolate !== (fall >= 2)) ||
            ((fall >= 3 || cfg_high_edges >= 8) && rst_config_sync_n !== (fall < 3))) begin
          fail($sformatf("core edge %0d of the configuration reset: isolate %b reset %b", fall,
                         cfg_isolate, !rst_config_sync_n));
        end
        if (fall >= 4 && clk_cfg !== 1'b0) begin
          fail($sformatf("clk_cfg high at core edge %0d of the configuration reset", fall));
        end
      end else if (cfg_low_edges >= 4 && rise <= 10 &&
                   (cfg_isolate !== (rise < 8) || rst_config_sync_n !== (rise >= 7) ||
                    cfg_phase !== (rise == 5 || rise == 7 || rise == 9) || clk_cfg !== (rise == 6 || rise == 8 || rise == 10))) begin
        fail($sformatf("core edge %0d of the configuration release: isolate %b reset %b phase %b clk_cfg %b",
                       rise, cfg_isolate, !rst_config_sync_n, cfg_phase, clk_cfg));
      end
    end
  end

  // cfg_phase is high exactly in the core cycles that end on a clk_cfg rise
  always @(posedge clk_core) begin
    logic phase_before;
    logic cfg_before;
    logic reset_before;
    phase_before = cfg_phase;
    cfg_before   = clk_cfg;
    reset_before = !rst_cfg_n;
    #1;
    if (monitored() && reset_before && phase_before) begin
      fail("cfg_phase high during the configuration reset");
    end else if (monitored() && rst_cfg_n && phase_before != (!cfg_before && clk_cfg)) begin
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
    if (monitored()) begin
      if ((!rst_cfg_n && !ports_before[2] && rst_cfg_sync_n) ||
          (!rst_rx_n && !ports_before[1] && rst_rx_sync_n) ||
          (!rst_dmd_n && !ports_before[0] && rst_dmd_sync_n)) begin
        fail("synchronized reset inactive while its port is low");
      end
      if (!rst_cfg_n && !ports_before[2] && cfg_phase) begin
        fail("cfg_phase high while rst_cfg_n is low");
      end
    end
  end

  always @(posedge clk_ring) begin
    ring_rises++;
    if (monitored() && $time != last_core_rise) begin
      fail("clk_ring rises apart from clk_core");
    end
  end

  always @(posedge clk_replay) begin
    replay_rises++;
    if (monitored() && $time != last_core_rise) begin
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

  // -------------------------------------------------------------------------
  // Leaving shift mode
  // -------------------------------------------------------------------------

  // mode pins change with every clock port low for at least 1 ns
  task automatic stop_clocks();
    functional_clocks = 1'b0;
    scan_clock        = 1'b0;
    wait (!clk_core && !clk_rx && !clk_dmd && !clk_scan);
    #1000;
  endtask

  // A shift leaves the scanned registers with arbitrary data, and the
  // divider too, since it follows a scanned flip-flop on clk_scan. These
  // are deposited with random values while the clocks are stopped at the
  // end of the shift. The synchronizers are flushed by their inputs in
  // shift mode, but the specification leaves them undefined as well, so
  // some starts scramble them too.
  logic [28:0] deposit;

  task automatic scramble_registers(input logic divider, input logic phase,
                                    input logic synchronizers);
    deposit    = 29'($urandom);
    deposit[0] = divider;
    deposit[1] = phase;
    force dut.cfg_divider   = deposit[0];
    force dut.phase_flag    = deposit[1];
    force dut.core_lead_n   = deposit[2];
    force dut.core_ready    = deposit[3];
    force dut.cfg_lead_n    = deposit[4];
    force dut.cfg_restart_n = deposit[5];
    force dut.config_hold_n = deposit[6];
    force dut.cfg_ready     = deposit[7];
    force dut.event_delayed = deposit[14:8];
    if (synchronizers) begin
      force dut.u_rst_core_request.sync_stage1 = deposit[15];
      force dut.u_rst_core_request.sync_stage2 = deposit[16];
      force dut.u_rst_cfg_request.sync_stage1  = deposit[17];
      force dut.u_rst_cfg_request.sync_stage2  = deposit[18];
      force dut.u_rst_core.release_stage1      = deposit[19];
      force dut.u_rst_core.release_stage2      = deposit[20];
      force dut.u_rst_div.release_stage1       = deposit[21];
      force dut.u_rst_div.release_stage2       = deposit[22];
      force dut.u_rst_cfg.release_stage1       = deposit[23];
      force dut.u_rst_cfg.release_stage2       = deposit[24];
      force dut.u_rst_rx.release_stage1        = deposit[25];
      force dut.u_rst_rx.release_stage2        = deposit[26];
      force dut.u_rst_dmd.release_stage1       = deposit[27];
      force dut.u_rst_dmd.release_stage2       = deposit[28];
    end
    #1;
    release dut.cfg_divider;
    release dut.phase_flag;
    release dut.core_lead_n;
    release dut.core_ready;
    release dut.cfg_lead_n;
    release dut.cfg_restart_n;
    release dut.config_hold_n;
    release dut.cfg_ready;
    release dut.event_delayed;
    if (synchronizers) begin
      release dut.u_rst_core_request.sync_stage1;
      release dut.u_rst_core_request.sync_stage2;
      release dut.u_rst_cfg_request.sync_stage1;
      release dut.u_rst_cfg_request.sync_stage2;
      release dut.u_rst_core.release_stage1;
      release dut.u_rst_core.release_stage2;
      release dut.u_rst_div.release_stage1;
      release dut.u_rst_div.release_stage2;
      release dut.u_rst_cfg.release_stage1;
      release dut.u_rst_cfg.release_stage2;
      release dut.u_rst_rx.release_stage1;
      release dut.u_rst_rx.release_stage2;
      release dut.u_rst_dmd.release_stage1;
      release dut.u_rst_dmd.release_stage2;
    end
  endtask

  // shift with the resets inactive, then back to functional mode
  task automatic shift_and_leave(input logic divider, input logic phase,
                                 input logic synchronizers);
    stop_clocks();
    scrambled  = 1'b1;
    scan_mode  = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_rx_n   = 1'b1;
    rst_dmd_n  = 1'b1;
    #1000;
    scan_clock = 1'b1;
    repeat ($urandom_range(4, 16)) @(posedge clk_scan);
    stop_clocks();
    scramble_registers(divider, phase, synchronizers);
    scan_mode = 1'b0;
    #1000;
    functional_clocks = 1'b1;
  endtask

  // core cycles that break the cfg_phase rule
  task automatic phase_misses(input int cycles, output int misses);
    logic phase_before;
    logic cfg_before;
    misses = 0;
    repeat (cycles) begin
      @(posedge clk_core);
      phase_before = cfg_phase;
      cfg_before   = clk_cfg;
      #1;
      if (phase_before !== (!cfg_before && clk_cfg)) begin
        misses++;
      end
    end
  endtask

  // first core edge of each step after a release of all four resets
  localparam int    RELEASE_EDGE [6] = '{5, 6, 6, 7, 8, 8};
  localparam string RELEASE_STEP [6] = '{"core reset released", "core isolation lifted",
                                         "first clk_cfg rise", "configuration registers released",
                                         "cfg isolation lifted", "clk_cfg port logic released"};

  int order [4];
  int permutation;
  int cfg_before_reset;
  int apart_starts;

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
    apart_starts  = 0;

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
      if ($time % CORE_HALF == 0) #1;
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
      rst_rx_n   = 1'b0;
      rst_dmd_n  = 1'b0;
      core_cycles(3);
      #1;
      cfg_rises = 0;
      core_cycles(5);
      if (cfg_rises != 0) begin
        fail("clk_cfg runs after core edge 3 of the configuration reset");
      end
      for (int slot = 0; slot < 4; slot++) begin
        #($urandom_range(0, 40_000));
        if ($time % CORE_HALF == 0) #1;
        release_reset(order[slot]);
      end
      #120_000;
      check_all_released($sformatf("after order %0d %0d %0d %0d",
                                   order[0], order[1], order[2], order[3]));
    end

    // configuration reset alone, with the other domains running
    core_cycles(20);
    #($urandom_range(1, 700));
    if ($time % CORE_HALF == 0) #1;
    rst_cfg_n = 1'b0;
    core_cycles(3);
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
    if ($time % CORE_HALF == 0) #1;
    rst_cfg_n = 1'b1;
    core_cycles(10);
    check_all_released("after the configuration reset");

    // Core reset alone, then both resets with the shortest pulse of four
    // core cycles. The sequence monitor checks every edge, and both gates
    // pass every core edge while the core is in reset.
    core_cycles(20);
    #100;
    ring_rises   = 0;
    replay_rises = 0;
    cfg_before_reset = cfg_rises;
    rst_core_n = 1'b0;
    core_cycles(10);
    #100;
    rst_core_n = 1'b1;
    core_cycles(10);
    #1;
    if (ring_rises != 12 || replay_rises != 12) begin
      fail($sformatf("%0d ring and %0d replay edges in a core reset of 10 cycles, expected 12",
                     ring_rises, replay_rises));
    end
    if (cfg_rises - cfg_before_reset != 10 || !rst_cfg_sync_n || !rst_config_sync_n || cfg_isolate) begin
      fail("core reset disturbed the configuration domain");
    end
    for (int which = 0; which < 2; which++) begin
      core_cycles(20);
      #100;
      if (which == 0) rst_core_n = 1'b0; else rst_cfg_n = 1'b0;
      core_cycles(4);
      #100;
      if (which == 0) rst_core_n = 1'b1; else rst_cfg_n = 1'b1;
      core_cycles(12);
      check_all_released($sformatf("after a pulse of four cycles on reset %0d", which));
      if (core_isolate || cfg_isolate || !rst_config_sync_n) begin
        fail($sformatf("isolation or configuration reset left after a pulse on reset %0d", which));
      end
    end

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

    // Shift without the resets after it. Some scrambled starts must leave
    // cfg_phase out of step with clk_cfg, which shows that the deposit
    // reaches both.
    for (int start = 0; start < 32; start++) begin
      int misses;
      shift_and_leave(start[0], start[1], 1'b0);
      core_cycles(10);
      phase_misses(32, misses);
      if (misses != 0) begin
        apart_starts++;
      end
    end
    if (apart_starts == 0) begin
      fail("no scrambled start without the resets left cfg_phase out of step");
    end

    // shift, then all four resets for the shortest pulse
    for (int start = 0; start < 32; start++) begin
      int         misses;
      int         later_misses;
      int         first_edge [6];
      logic [5:0] released;
      shift_and_leave(start[0], start[1], start[2]);
      core_cycles($urandom_range(0, 20));
      after_edge();
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
      rst_rx_n   = 1'b0;
      rst_dmd_n  = 1'b0;
      core_cycles(4);
      #100;
      released = {rst_core_sync_n, rst_cfg_sync_n, rst_config_sync_n, rst_rx_sync_n, rst_dmd_sync_n,
                  !core_isolate};
      if (released !== 6'b0 || cfg_isolate !== 1'b1 || clk_cfg !== 1'b0 || cfg_phase !== 1'b0 ||
          event_level !== 0) begin
        fail($sformatf("start %0d: after the reset pulse released %b cfg_isolate %b clk_cfg %b phase %b events %b",
                       start, released, cfg_isolate, clk_cfg, cfg_phase, event_level));
      end
      scrambled  = 1'b0;
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      rst_rx_n   = 1'b1;
      rst_dmd_n  = 1'b1;

      // release order of the interface, edges counted from the rise
      first_edge = '{default: 0};
      misses     = 0;
      for (int edge_number = 1; edge_number <= 12; edge_number++) begin
        int edge_misses;
        phase_misses(1, edge_misses);
        misses   += edge_misses;
        released  = {rst_cfg_sync_n, !cfg_isolate, rst_config_sync_n, clk_cfg, !core_isolate,
                     rst_core_sync_n};
        for (int step = 0; step < 6; step++) begin
          if (released[step] && first_edge[step] == 0) begin
            first_edge[step] = edge_number;
          end
        end
      end
      for (int step = 0; step < 6; step++) begin
        if (first_edge[step] != RELEASE_EDGE[step]) begin
          fail($sformatf("start %0d: %s at core edge %0d of the release, expected %0d", start,
                         RELEASE_STEP[step], first_edge[step], RELEASE_EDGE[step]));
        end
      end

      // cfg_phase in step with clk_cfg from the release on
      phase_misses(64, later_misses);
      misses += later_misses;
      if (misses != 0) begin
        fail($sformatf("start %0d: cfg_phase out of step with clk_cfg in %0d core cycles after the reset",
                       start, misses));
      end
      #(4 * RX_HALF);
      check_all_released($sformatf("after the reset that follows shift start %0d", start));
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
