// ===========================================================================
// pwe_clkctl_tb.sv : unit testbench of the clock and reset controller
// ===========================================================================

`timescale 1ps / 1ps

module pwe_clkctl_tb;

  localparam time CORE_HALF = 355;
  localparam time RX_HALF   = 16276;
  localparam time DMD_HALF  = 509;
  localparam time SCAN_HALF = 5000;
  localparam time NEAR_EDGE = 20;

  // -------------------------------------------------------------------------
  // Clocks and unit under test
  // -------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic       clk_rx   = 1'b0;
  logic       clk_dmd  = 1'b0;
  logic       clk_scan = 1'b0;
  logic       functional_clocks = 1'b1;
  logic       scan_clock        = 1'b0;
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
  logic       core_ready;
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
    .core_ready        (core_ready),
    .cfg_isolate       (cfg_isolate),
    .cfg_phase         (cfg_phase)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // The controller's state is undefined from the entry into shift mode
  // until the resets after it have acted. Only the clk_cfg pulse and gate
  // enable monitors keep watching meanwhile.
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
  time cfg_rise_time = -1;
  int  cfg_rises;
  int  ring_rises;
  int  replay_rises;

  always @(posedge clk_core) begin
    last_core_rise = $time;
  end

  // The divider has no reset, so clk_cfg is unknown at power-on until the
  // first configuration reset has stopped it by core edge 4.
  logic cfg_known = 1'b0;

  initial begin
    wait (rst_cfg_n === 1'b0);
    repeat (4) @(posedge clk_core);
    #1;
    cfg_known = 1'b1;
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
  always @(negedge rst_core_n) core_high_edges = scrambled ? 0 : core_edges_since_core_release;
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

  // A change of rst_core_n within NEAR_EDGE ahead of a rising clk_core edge
  // may take effect one edge later.
  bit core_fall_near = 1'b0;
  bit core_rise_near = 1'b0;

  always @(negedge rst_core_n) core_fall_near = $time - last_core_rise >= 2 * CORE_HALF - NEAR_EDGE;
  always @(posedge rst_core_n) core_rise_near = $time - last_core_rise >= 2 * CORE_HALF - NEAR_EDGE;

  // The core reset is released at core edge 11 of the rise, the others at
  // the second edge of their own clock. A release before edge 9 of the fall
  // ends a reset left by shift mode, which the interface leaves undefined.
  always @(posedge rst_core_sync_n) begin
    if (monitored() && rst_core_n && core_low_edges + core_edges_since_core_release > 9 &&
        core_edges_since_core_release != 11 && !(core_rise_near && core_edges_since_core_release == 12)) begin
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
  // again at core edge 6 of the rise, and has no shortened pulse. The gate
  // output rises in the same delta as the clk_core registers, so the checks
  // wait until their counters have moved.
  always @(posedge clk_cfg) begin
    time rise;
    rise          = $time;
    cfg_rise_time = rise;
    cfg_rises++;
    #1;
    if (monitored() && cfg_known) begin
      if (rise != last_core_rise) begin
        fail("clk_cfg rises apart from clk_core");
      end
      if (rise - last_cfg_fall < 3 * CORE_HALF) begin
        fail($sformatf("clk_cfg low for %0t only", rise - last_cfg_fall));
      end
      if (!rst_cfg_n) begin
        if (core_edges_since_cfg_fall > 3) begin
          fail($sformatf("clk_cfg rises at core edge %0d of the configuration reset",
                         core_edges_since_cfg_fall));
        end
      end else if (cfg_edges_since_release == 1 && core_edges_since_cfg_release != 6) begin
        fail($sformatf("clk_cfg starts %0d core edges after release", core_edges_since_cfg_release));
      end
    end
    last_cfg_rise = rise;
  end

  // high for the first half of a core cycle
  always @(negedge clk_cfg) begin
    if (monitored() && cfg_known && $time - last_cfg_rise != CORE_HALF) begin
      fail($sformatf("clk_cfg high for %0t", $time - last_cfg_rise));
    end
    last_cfg_fall = $time;
  end

  // clk_cfg known, and in functional mode no phase shorter than the
  // clk_core high phase, scrambled or not
  time cfg_change_time;
  int  cfg_pulses_scrambled;

  always @(clk_cfg) begin
    if (cfg_known) begin
      if ($isunknown(clk_cfg)) begin
        fail("clk_cfg unknown");
      end else if (!scan_mode && $time - cfg_change_time < CORE_HALF) begin
        fail($sformatf("clk_cfg %s for %0t only", clk_cfg ? "low" : "high", $time - cfg_change_time));
      end
      if (!scan_mode && scrambled && !clk_cfg) begin
        cfg_pulses_scrambled++;
      end
    end
    cfg_change_time = $time;
  end

  // An enable that changes close to a rising clk_core edge, inside the
  // latch window of the clk_cfg gate, can shorten a clk_cfg pulse. The gate
  // model has no such window, so the enable may change only in the time
  // step of a rising clk_core edge, as a register output does.
  always @(dut.u_gate_cfg.enable) begin
    if (cfg_known && !scan_mode && $time != last_core_rise) begin
      fail($sformatf("clk_cfg gate enable moves to %b %0t after a rising clk_core edge",
                     dut.u_gate_cfg.enable, $time - last_core_rise));
    end
  end

  // Reset sequence of the interface, checked after each core edge once the
  // input was settled before its change and held at least four cycles. A
  // core reset isolates the core at edge 2, drops core_ready at edge 3 and
  // resets the core logic at edge 9, which may come after the rise. The
  // release lifts the reset at edge 11, and the isolation and core_ready at
  // edge 12. Before edge 9 of the fall the core reset is checked only where
  // it was settled ahead of the fall, since shift mode may leave it active.
  always @(posedge clk_core) begin
    int fall;
    int rise;
    bit settled;
    bit in_reset;
    #1;
    if (monitored() && !core_fall_near && !(rst_core_n && core_rise_near)) begin
      fall    = core_edges_since_core_fall;
      rise    = core_edges_since_core_release;
      settled = core_high_edges >= 12;
      if (!rst_core_n) begin
        if (((fall >= 2 || settled) && core_isolate !== (fall >= 2)) ||
            ((fall >= 3 || settled) && core_ready !== (fall < 3)) ||
            ((fall >= 9 || settled) && rst_core_sync_n !== (fall < 9))) begin
          fail($sformatf("core edge %0d of the core reset: isolate %b ready %b reset %b", fall,
                         core_isolate, core_ready, !rst_core_sync_n));
        end
      end else if (core_low_edges >= 4 && rise <= 14) begin
        in_reset = rise < 11 && core_low_edges + rise >= 9;
        if (core_isolate !== (rise < 12) || core_ready !== (rise >= 12) ||
            ((core_low_edges + rise >= 9 || settled) && rst_core_sync_n !== !in_reset)) begin
          fail($sformatf("core edge %0d of the core release after %0d low: isolate %b ready %b reset %b", rise,
                         core_low_edges, core_isolate, core_ready, !rst_core_sync_n));
        end
      end
    end
    if (monitored()) begin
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
    logic reset_before;
    logic cfg_rose;
    phase_before = cfg_phase;
    reset_before = !rst_cfg_n;
    #1;
    cfg_rose = cfg_rise_time == $time - 1;
    if (monitored() && reset_before && phase_before) begin
      fail("cfg_phase high during the configuration reset");
    end else if (monitored() && rst_cfg_n && phase_before != cfg_rose) begin
      fail($sformatf("cfg_phase %0b at a core edge where clk_cfg %s", phase_before,
                     cfg_rose ? "rises" : "stays low"));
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
  // Configuration reset against the clk_core edges
  // -------------------------------------------------------------------------

  // delay of a reset edge after a rising clk_core edge, in two of three
  // cases within NEAR_EDGE of a rising edge on either side
  function automatic time reset_offset();
    case ($urandom_range(0, 2))
      0:       return $urandom_range(1, NEAR_EDGE);
      1:       return 2 * CORE_HALF - $urandom_range(1, NEAR_EDGE);
      default: return $urandom_range(1, 2 * CORE_HALF - 1);
    endcase
  endfunction

  // whether clk_cfg rose on the next rising clk_core edge, seen 1 ps after it
  task automatic next_core_edge(output logic rose);
    @(posedge clk_core);
    #1;
    rose = cfg_rise_time == $time - 1;
  endtask

  function automatic string edge_list(input logic [12:1] rises);
    string list;
    list = "";
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      if (rises[edge_number]) begin
        list = {list, (list == "") ? "" : " ", $sformatf("%0d", edge_number)};
      end
    end
    return (list == "") ? "none" : list;
  endfunction

  int near_covered [2][2];

  // rst_cfg_n falls and rises at random delays from the rising clk_core
  // edges. clk_cfg runs on through core edge 3 of the fall, does not rise
  // again before the release, and rises first on core edge 6 of the
  // release. The pulse and gate enable monitors run throughout.
  task automatic reset_against_edges(input int trial);
    logic        rose;
    logic        rose_before;
    logic [12:1] fall_rises;
    logic [12:1] fall_expected;
    logic [12:1] release_rises;
    time         fall_offset;
    time         release_offset;
    int          low_edges;

    core_cycles($urandom_range(4, 12));
    next_core_edge(rose_before);
    fall_offset = reset_offset();
    #(fall_offset - 1);
    rst_cfg_n = 1'b0;
    if (fall_offset <= NEAR_EDGE) begin
      near_covered[0][rose_before]++;
    end else if (fall_offset >= 2 * CORE_HALF - NEAR_EDGE) begin
      near_covered[1][rose_before]++;
    end

    fall_rises = '0;
    low_edges  = $urandom_range(5, 10);
    for (int edge_number = 1; edge_number <= low_edges; edge_number++) begin
      next_core_edge(rose);
      fall_rises[edge_number] = rose;
    end
    release_offset = reset_offset();
    #(release_offset - 1);
    rst_cfg_n = 1'b1;

    release_rises = '0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      next_core_edge(rose);
      release_rises[edge_number] = rose;
    end

    // clk_cfg keeps its phase up to the stop
    fall_expected = rose_before ? 12'b010 : 12'b101;
    if (fall_rises !== fall_expected) begin
      fail($sformatf("trial %0d: fall %0t after a core edge, clk_cfg rises on core edges %s, expected %s",
                     trial, fall_offset, edge_list(fall_rises), edge_list(fall_expected)));
    end
    if (release_rises !== 12'b1010_1010_0000) begin
      fail($sformatf("trial %0d: release %0t after a core edge, clk_cfg rises on core edges %s, expected 6 8 10 12",
                     trial, release_offset, edge_list(release_rises)));
    end
  endtask

  // -------------------------------------------------------------------------
  // Core reset against the clk_core edges
  // -------------------------------------------------------------------------

  localparam int CORE_SPAN = 32;

  int core_near [2];
  int core_later;

  // edges first to last - 1 of a record
  function automatic logic [CORE_SPAN:1] span(input int first, input int last);
    logic [CORE_SPAN:1] record;
    for (int edge_number = 1; edge_number <= CORE_SPAN; edge_number++) begin
      record[edge_number] = edge_number >= first && edge_number < last;
    end
    return record;
  endfunction

  function automatic string edge_runs(input logic [CORE_SPAN:1] record);
    string list;
    int    start;
    list  = "";
    start = 0;
    for (int edge_number = 1; edge_number <= CORE_SPAN + 1; edge_number++) begin
      if (edge_number <= CORE_SPAN && record[edge_number] === 1'b1) begin
        if (start == 0) begin
          start = edge_number;
        end
      end else if (start != 0) begin
        list  = {list, (list == "") ? "" : " ", $sformatf("%0d-%0d", start, edge_number - 1)};
        start = 0;
      end
    end
    return (list == "") ? "none" : list;
  endfunction

  // rst_core_n falls and rises at random delays from the rising clk_core
  // edges and stays low for 4 to 14 edges. Edges are counted from the fall
  // throughout. Isolation, core_ready low and the core reset each hold
  // without a break from their edge of the fall to their edge of the rise.
  // A change within NEAR_EDGE ahead of a core edge may move every step of
  // its side one edge later.
  task automatic core_reset_against_edges(input int trial);
    logic [CORE_SPAN:1] isolated;
    logic [CORE_SPAN:1] not_ready;
    logic [CORE_SPAN:1] in_reset;
    time                fall_offset;
    time                release_offset;
    int                 low_edges;
    bit                 fall_near;
    bit                 rise_near;
    bit                 matched;
    logic               rose;

    core_cycles($urandom_range(14, 20));
    next_core_edge(rose);
    fall_offset = reset_offset();
    #(fall_offset - 1);
    rst_core_n = 1'b0;
    fall_near  = fall_offset >= 2 * CORE_HALF - NEAR_EDGE;
    low_edges  = $urandom_range(4, 14);
    rise_near  = 1'b0;

    for (int edge_number = 1; edge_number <= CORE_SPAN; edge_number++) begin
      if (edge_number == low_edges + 1) begin
        release_offset = reset_offset();
        #(release_offset - 1);
        rst_core_n = 1'b1;
        rise_near  = release_offset >= 2 * CORE_HALF - NEAR_EDGE;
      end
      next_core_edge(rose);
      isolated[edge_number]  = core_isolate;
      not_ready[edge_number] = !core_ready;
      in_reset[edge_number]  = !rst_core_sync_n;
    end
    core_near[0] += int'(fall_near);
    core_near[1] += int'(rise_near);

    matched = 1'b0;
    for (int fall_shift = 0; fall_shift <= int'(fall_near) && !matched; fall_shift++) begin
      for (int rise_shift = 0; rise_shift <= int'(rise_near) && !matched; rise_shift++) begin
        if (isolated === span(2 + fall_shift, low_edges + 12 + rise_shift) &&
            not_ready === span(3 + fall_shift, low_edges + 12 + rise_shift) &&
            in_reset === span(9 + fall_shift, low_edges + 11 + rise_shift)) begin
          matched = 1'b1;
          core_later += int'(fall_shift + rise_shift != 0);
        end
      end
    end
    if (!matched) begin
      fail($sformatf({"trial %0d: core reset %0d edges low, falling %0t and rising %0t after a core edge: ",
                      "isolated on edges %s, core_ready low on %s, core in reset on %s; expected %s, %s, %s"},
                     trial, low_edges, fall_offset, release_offset, edge_runs(isolated), edge_runs(not_ready),
                     edge_runs(in_reset), edge_runs(span(2, low_edges + 12)), edge_runs(span(3, low_edges + 12)),
                     edge_runs(span(9, low_edges + 11))));
    end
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

  // A shift leaves the scanned registers with arbitrary data, the phase
  // flag among them, and the unscanned divider toggles on clk_scan for an
  // unknown number of edges. These are deposited with random values while
  // the clocks are stopped at the end of the shift. The latch of the clk_cfg
  // gate needs no deposit: it is open while the core root is low and takes
  // the enable before the first edge. The synchronizers are flushed by their
  // inputs in shift mode, but the specification leaves them undefined as
  // well, so some starts scramble them too.
  logic [34:0] deposit;

  task automatic scramble_registers(input logic phase, input logic divider,
                                    input logic synchronizers);
    deposit    = 35'({$urandom, $urandom});
    deposit[0] = phase;
    deposit[1] = divider;
    force dut.phase_flag    = deposit[0];
    force dut.cfg_divider   = deposit[1];
    force dut.core_lead_n   = deposit[2];
    force dut.core_ready    = deposit[3];
    force dut.cfg_lead_n    = deposit[4];
    force dut.cfg_restart_n = deposit[5];
    force dut.config_hold_n = deposit[6];
    force dut.cfg_ready     = deposit[7];
    force dut.event_delayed = deposit[14:8];
    force dut.core_delay_n  = deposit[34:29];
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
    release dut.phase_flag;
    release dut.cfg_divider;
    release dut.core_lead_n;
    release dut.core_ready;
    release dut.cfg_lead_n;
    release dut.cfg_restart_n;
    release dut.config_hold_n;
    release dut.cfg_ready;
    release dut.event_delayed;
    release dut.core_delay_n;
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
  task automatic shift_and_leave(input logic phase, input logic divider,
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
    scramble_registers(phase, divider, synchronizers);
    scan_mode = 1'b0;
    #1000;
    functional_clocks = 1'b1;
  endtask

  // all four resets for the shortest pulse, as required after shift mode
  task automatic reset_after_shift();
    after_edge();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_rx_n   = 1'b0;
    rst_dmd_n  = 1'b0;
    core_cycles(4);
    #100;
    scrambled  = 1'b0;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_rx_n   = 1'b1;
    rst_dmd_n  = 1'b1;
    core_cycles(12);
    #(4 * RX_HALF);
  endtask

  // core_ready stays high in shift mode from the first clk_scan edge on
  always @(posedge clk_scan) begin
    #1;
    if (scan_mode && core_ready !== 1'b1) begin
      fail("core_ready low in shift mode");
    end
  end

  // every tree follows clk_scan, and the synchronized resets stay inactive
  task automatic check_trees_on_scan(input int samples, input string what);
    for (int sample = 0; sample < samples; sample++) begin
      // sample away from the clk_scan edges
      #($urandom_range(1, 3000));
      if ($time % SCAN_HALF == 0) begin
        #1;
      end
      if ({clk_aon, clk_ring, clk_replay, clk_cfg, clk_rx_tree, clk_dmd_tree} != {6{clk_scan}}) begin
        fail($sformatf("%s: trees %b with clk_scan %b", what, {clk_aon, clk_ring, clk_replay, clk_cfg,
                       clk_rx_tree, clk_dmd_tree}, clk_scan));
      end
      if (!(rst_core_sync_n && rst_cfg_sync_n && rst_rx_sync_n && rst_dmd_sync_n)) begin
        fail($sformatf("%s: synchronized reset active in shift mode", what));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Mode change with the clocks stopped
  // -------------------------------------------------------------------------

  int clock_moves;
  bit clock_watch = 1'b0;

  always @(clk_aon or clk_ring or clk_replay or clk_cfg or clk_rx_tree or clk_dmd_tree) begin
    if (clock_watch) begin
      clock_moves++;
    end
  end

  // stop the running clock low right after an edge that leaves the clk_cfg
  // gate enable at the wanted value
  task automatic stop_with_enable(input logic enable);
    if (scan_mode) begin
      @(posedge clk_scan);
      #100;
      if (dut.u_gate_cfg.enable !== enable) begin
        @(posedge clk_scan);
        #100;
      end
    end else begin
      @(posedge clk_core);
      #100;
      if (dut.u_gate_cfg.enable !== enable) begin
        @(posedge clk_core);
        #100;
      end
    end
    stop_clocks();
  endtask

  // scan_mode changes while every clock port is low; no tree may move
  task automatic quiet_mode_change(input logic mode, input string what);
    if ({clk_core, clk_scan, clk_rx, clk_dmd} !== 4'b0) begin
      fail($sformatf("%s: clock ports %b before the mode change", what,
                     {clk_core, clk_scan, clk_rx, clk_dmd}));
    end
    clock_moves = 0;
    clock_watch = 1'b1;
    #500;
    scan_mode = mode;
    #1000;
    clock_watch = 1'b0;
    if (clock_moves != 0) begin
      fail($sformatf("%s: %0d clock output changes with every clock port low", what, clock_moves));
    end
  endtask

  // core cycles that break the cfg_phase rule
  task automatic phase_misses(input int cycles, output int misses);
    logic phase_before;
    misses = 0;
    repeat (cycles) begin
      @(posedge clk_core);
      phase_before = cfg_phase;
      #1;
      if (phase_before !== (cfg_rise_time == $time - 1)) begin
        misses++;
      end
    end
  endtask

  // first core edge of each step after a release of all four resets
  localparam int    RELEASE_EDGE [7] = '{11, 12, 6, 7, 8, 8, 12};
  localparam string RELEASE_STEP [7] = '{"core reset released", "core isolation lifted",
                                         "first clk_cfg rise", "configuration registers released",
                                         "cfg isolation lifted", "clk_cfg port logic released",
                                         "core_ready raised"};

  int order [4];
  int permutation;
  int cfg_before_reset;
  int enable_covered [2][2];
  int out_of_step;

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
    // pass every core edge while the core is in reset, from edge 10 of the
    // fall to edge 11 of the rise.
    core_cycles(20);
    #100;
    ring_rises   = 0;
    replay_rises = 0;
    cfg_before_reset = cfg_rises;
    rst_core_n = 1'b0;
    core_cycles(10);
    #100;
    rst_core_n = 1'b1;
    core_cycles(14);
    #1;
    if (ring_rises != 12 || replay_rises != 12) begin
      fail($sformatf("%0d ring and %0d replay edges in a core reset of 10 cycles, expected 12",
                     ring_rises, replay_rises));
    end
    if (cfg_rises - cfg_before_reset != 12 || !rst_cfg_sync_n || !rst_config_sync_n || cfg_isolate) begin
      fail("core reset disturbed the configuration domain");
    end
    for (int which = 0; which < 2; which++) begin
      core_cycles(20);
      #100;
      if (which == 0) rst_core_n = 1'b0; else rst_cfg_n = 1'b0;
      core_cycles(4);
      #100;
      if (which == 0) rst_core_n = 1'b1; else rst_cfg_n = 1'b1;
      core_cycles(14);
      check_all_released($sformatf("after a pulse of four cycles on reset %0d", which));
      if (core_isolate || !core_ready || cfg_isolate || !rst_config_sync_n) begin
        fail($sformatf("isolation or configuration reset left after a pulse on reset %0d", which));
      end
    end

    // configuration reset at random delays from the clk_core edges
    near_covered = '{default: 0};
    for (int trial = 0; trial < 64; trial++) begin
      reset_against_edges(trial);
    end
    $display("configuration resets within %0t after a core edge: %0d, %0d before one: %0d, %0d (clk_cfg low, rose)",
             NEAR_EDGE, near_covered[0][0], near_covered[0][1], near_covered[1][0], near_covered[1][1]);
    for (int side = 0; side < 2; side++) begin
      for (int rose = 0; rose < 2; rose++) begin
        if (near_covered[side][rose] == 0) begin
          fail($sformatf("no configuration reset falling just %s a core edge on which clk_cfg %s",
                         side ? "before" : "after", rose ? "rose" : "stayed low"));
        end
      end
    end

    // core reset at random delays from the clk_core edges
    core_near = '{default: 0};
    core_later = 0;
    for (int trial = 0; trial < 48; trial++) begin
      core_reset_against_edges(trial);
    end
    $display("core resets changing within %0t ahead of a core edge: %0d falls, %0d rises, %0d taken one edge later",
             NEAR_EDGE, core_near[0], core_near[1], core_later);
    if (core_near[0] == 0 || core_near[1] == 0) begin
      fail("no core reset falling or rising just ahead of a core edge");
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

    // Shift mode, entered and left with every clock stopped. Every tree
    // follows clk_scan from its first edge, and the resets are held inactive.
    stop_clocks();
    scrambled  = 1'b1;
    scan_mode  = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_rx_n   = 1'b0;
    rst_dmd_n  = 1'b0;
    #1000;
    scan_clock = 1'b1;
    check_trees_on_scan(400, "shift mode");

    // Shift without the resets after it. The divider and the phase flag are
    // deposited apart, so about half of the starts leave cfg_phase out of
    // step with clk_cfg. The pulse monitor checks clk_cfg meanwhile.
    out_of_step          = 0;
    cfg_pulses_scrambled = 0;
    for (int start = 0; start < 32; start++) begin
      int misses;
      shift_and_leave(start[0], start[1], 1'b0);
      phase_misses(42, misses);
      if (misses != 0) begin
        out_of_step++;
      end
    end
    $display("shift exits without the resets: %0d of 32 out of step, %0d clk_cfg pulses", out_of_step,
             cfg_pulses_scrambled);
    if (out_of_step == 0) begin
      fail("no shift exit without the resets left cfg_phase out of step");
    end
    if (cfg_pulses_scrambled == 0) begin
      fail("no clk_cfg pulse after the shift exits without the resets");
    end

    // shift, then all four resets for the shortest pulse
    for (int start = 0; start < 32; start++) begin
      int         misses;
      int         later_misses;
      int         first_edge [7];
      logic [6:0] released;
      logic [6:0] held;
      shift_and_leave(start[0], start[1], start[2]);
      core_cycles($urandom_range(0, 20));
      after_edge();
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
      rst_rx_n   = 1'b0;
      rst_dmd_n  = 1'b0;
      core_cycles(4);
      #100;
      // the core logic itself is reset only at edge 9, after the rise
      released = {core_ready, rst_cfg_sync_n, rst_config_sync_n, rst_rx_sync_n, rst_dmd_sync_n, !core_isolate,
                  1'b0};
      if (released !== 7'b0 || cfg_isolate !== 1'b1 || clk_cfg !== 1'b0 || cfg_phase !== 1'b0 ||
          event_level !== 0) begin
        fail($sformatf("start %0d: after the reset pulse released %b cfg_isolate %b clk_cfg %b phase %b events %b",
                       start, released[6:1], cfg_isolate, clk_cfg, cfg_phase, event_level));
      end
      scrambled  = 1'b0;
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      rst_rx_n   = 1'b1;
      rst_dmd_n  = 1'b1;

      // Release order of the interface, edges counted from the rise. A step
      // counts from the first edge on which it shows after having been held.
      // The core reset acts only at edge 5 of this rise (edge 9 of the fall),
      // and a delay line left scrambled by the shift may reset the core and
      // release it before that, so it is held from edge 5 on.
      first_edge = '{default: 0};
      held       = '0;
      misses     = 0;
      for (int edge_number = 1; edge_number <= 14; edge_number++) begin
        int edge_misses;
        phase_misses(1, edge_misses);
        misses   += edge_misses;
        released  = {core_ready, rst_cfg_sync_n, !cfg_isolate, rst_config_sync_n, clk_cfg, !core_isolate,
                     rst_core_sync_n};
        for (int step = 0; step < 7; step++) begin
          if (!released[step] && (step != 0 || edge_number >= 5)) begin
            held[step] = 1'b1;
          end else if (held[step] && first_edge[step] == 0) begin
            first_edge[step] = edge_number;
          end
        end
      end
      for (int step = 0; step < 7; step++) begin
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

    // Mode changes with every clock port low, both ways, from both values
    // of the clk_cfg gate enable and with the gates of both branches open or
    // shut. The enable is set by the edge at which the running clock stops.
    enable_covered = '{default: 0};
    for (int start = 0; start < 16; start++) begin
      string what;
      logic  enable;
      ring_wake     = start[2];
      replay_wake   = start[3];
      replay_active = start[3];
      stop_with_enable(start[0]);
      enable = dut.u_gate_cfg.enable;
      enable_covered[0][enable]++;
      what = $sformatf("start %0d, entry with the clk_cfg gate enable %b", start, enable);
      scrambled = 1'b1;
      quiet_mode_change(1'b1, what);
      scan_clock = 1'b1;
      repeat ($urandom_range(4, 16)) @(posedge clk_scan);
      stop_with_enable(start[1]);
      enable = dut.u_gate_cfg.enable;
      enable_covered[1][enable]++;
      what = $sformatf("start %0d, exit with the clk_cfg gate enable %b", start, enable);
      quiet_mode_change(1'b0, what);
      functional_clocks = 1'b1;
      reset_after_shift();
      check_all_released($sformatf("after mode change start %0d", start));
    end
    ring_wake     = 1'b0;
    replay_wake   = 1'b0;
    replay_active = 1'b0;
    for (int mode = 0; mode < 2; mode++) begin
      for (int enable = 0; enable < 2; enable++) begin
        if (enable_covered[mode][enable] == 0) begin
          fail($sformatf("no mode change %s shift mode with the clk_cfg gate enable %0d",
                         mode ? "out of" : "into", enable));
        end
      end
    end

    // ----------------------------------------------------------------------
    // Hot entry into shift mode
    // ----------------------------------------------------------------------

    // This run breaks the mode-change rule on purpose: scan_mode rises with
    // clk_core and clk_scan running. It checks only that every tree has
    // settled on clk_scan from the next low phase of clk_scan, because the
    // gates take their test enable while their clock is low. Runt pulses
    // at the change are not checked, since the rule exists to avoid them.
    scan_clock = 1'b1;
    after_edge();
    scan_mode  = 1'b1;
    scrambled  = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_rx_n   = 1'b0;
    rst_dmd_n  = 1'b0;
    @(negedge clk_scan);
    #1;
    check_trees_on_scan(400, "hot entry");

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
