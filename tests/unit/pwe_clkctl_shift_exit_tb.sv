// ===========================================================================
// pwe_clkctl_shift_exit_tb.sv : reset isolation after leaving shift mode
// ===========================================================================

`timescale 1ps / 1ps

module pwe_clkctl_shift_exit_tb;

  localparam time CORE_HALF = 355;
  localparam time RX_HALF   = 16276;
  localparam time DMD_HALF  = 509;
  localparam time SCAN_HALF = 5000;
  localparam int  SPAN      = 32;
  localparam int  LEAD      = 6;

  // -------------------------------------------------------------------------
  // Clocks and unit under test
  // -------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic       clk_rx   = 1'b0;
  logic       clk_dmd  = 1'b0;
  logic       clk_scan = 1'b0;
  logic       functional_clocks = 1'b1;
  logic       scan_clock        = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_cfg_n  = 1'b0;
  logic       rst_rx_n   = 1'b0;
  logic       rst_dmd_n  = 1'b0;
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
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .clk_dmd           (clk_dmd),
    .clk_scan          (clk_scan),
    .scan_mode         (scan_mode),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_rx_n          (rst_rx_n),
    .rst_dmd_n         (rst_dmd_n),
    .ring_wake         (1'b0),
    .replay_wake       (1'b0),
    .replay_active     (1'b0),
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

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // -------------------------------------------------------------------------
  // Isolation monitors
  // -------------------------------------------------------------------------

  // From the release of the four resets after a shift exit on, a domain in
  // reset is isolated from every other domain that is out of reset. A core
  // reset that starts while the clk_dmd side runs has had core_ready low for
  // the LEAD core edges that the hand-off's synchronizer needs, and each
  // crossing reset is isolated from the core edge before it acts. While the
  // four resets are low, a start left scrambled may break these rules before
  // the resets have cleared it; such breaks are counted, not failed.
  bit  checking = 1'b0;
  bit  in_pulse = 1'b0;
  int  pulse_breaks;
  int  ready_low_edges;
  bit  core_isolate_before;
  bit  cfg_isolate_before;
  int  isolation_checks;

  bit  cleared_after_break = 1'b1;
  time last_break;
  int  break_starts;

  task automatic isolation_break(input string message);
    if (checking) begin
      fail(message);
    end else if (in_pulse) begin
      pulse_breaks++;
      cleared_after_break = 1'b0;
      last_break          = $time;
    end
  endtask

  task automatic check_isolation(input string when);
    if (checking) begin
      isolation_checks++;
    end
    if (!rst_core_sync_n && !core_isolate && rst_cfg_sync_n) begin
      isolation_break($sformatf("%s: core in reset, clk_cfg side neither isolated nor in reset", when));
    end
    if (!rst_core_sync_n && core_ready && rst_dmd_sync_n) begin
      isolation_break($sformatf("%s: core in reset with core_ready high and the clk_dmd side running", when));
    end
    if (!rst_config_sync_n && !cfg_isolate && rst_core_sync_n) begin
      isolation_break($sformatf("%s: configuration registers in reset, core neither isolated nor in reset", when));
    end
  endtask

  always @(posedge clk_core) begin
    #1;
    if (!scan_mode) begin
      check_isolation("core edge");
      ready_low_edges     = core_ready ? 0 : ready_low_edges + 1;
      cleared_after_break |= $time > last_break && !rst_core_sync_n && !rst_config_sync_n;
      core_isolate_before = core_isolate;
      cfg_isolate_before  = cfg_isolate;
    end
  end

  always @(rst_core_sync_n or rst_config_sync_n or core_isolate or core_ready or cfg_isolate or
           rst_cfg_sync_n or rst_dmd_sync_n) begin
    #1;
    if (!scan_mode) begin
      check_isolation("change");
    end
  end

  always @(negedge rst_core_sync_n) begin
    if (!scan_mode && rst_dmd_sync_n && ready_low_edges < LEAD) begin
      isolation_break($sformatf("core reset after core_ready was low for %0d core edges", ready_low_edges));
    end
    if (!scan_mode && rst_cfg_sync_n && !core_isolate_before) begin
      isolation_break("core reset without the clk_cfg side isolated at the edge before");
    end
  end

  always @(negedge rst_config_sync_n) begin
    if (!scan_mode && rst_core_sync_n && !cfg_isolate_before) begin
      isolation_break("configuration reset without the core isolated at the edge before");
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic after_edge();
    @(posedge clk_core);
    #100;
  endtask

  task automatic set_resets(input logic level);
    rst_core_n = level;
    rst_cfg_n  = level;
    rst_rx_n   = level;
    rst_dmd_n  = level;
  endtask

  // mode pins change with every clock port low for at least 1 ns
  task automatic stop_clocks();
    functional_clocks = 1'b0;
    scan_clock        = 1'b0;
    wait (!clk_core && !clk_rx && !clk_dmd && !clk_scan);
    #1000;
  endtask

  // Shift data left in the scanned registers. The synchronizers are not
  // scanned and are flushed by their inputs, so they are deposited only
  // where a start scrambles them on purpose. The F7 state is a delay line of
  // zeros with core_ready high and no core reset requested (review F7).
  logic [34:0] deposit;

  task automatic deposit_registers(input bit f7_state, input bit synchronizers);
    deposit = 35'({$urandom, $urandom});
    if (f7_state) begin
      deposit[2]     = 1'b0;
      deposit[3]     = 1'b1;
      deposit[34:29] = '0;
      deposit[16:15] = 2'b11;
      deposit[7:4]   = 4'b1111;
      deposit[18:17] = 2'b11;
    end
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
    if (f7_state || synchronizers) begin
      force dut.u_rst_core_request.sync_stage1 = deposit[15];
      force dut.u_rst_core_request.sync_stage2 = deposit[16];
      force dut.u_rst_cfg_request.sync_stage1  = deposit[17];
      force dut.u_rst_cfg_request.sync_stage2  = deposit[18];
    end
    if (synchronizers) begin
      force dut.u_rst_core.release_stage1 = deposit[19];
      force dut.u_rst_core.release_stage2 = deposit[20];
      force dut.u_rst_div.release_stage1  = deposit[21];
      force dut.u_rst_div.release_stage2  = deposit[22];
      force dut.u_rst_cfg.release_stage1  = deposit[23];
      force dut.u_rst_cfg.release_stage2  = deposit[24];
      force dut.u_rst_rx.release_stage1   = deposit[25];
      force dut.u_rst_rx.release_stage2   = deposit[26];
      force dut.u_rst_dmd.release_stage1  = deposit[27];
      force dut.u_rst_dmd.release_stage2  = deposit[28];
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
  endtask

  // shift, then leave with every clock stopped
  task automatic shift_and_leave(input bit f7_state, input bit synchronizers);
    checking = 1'b0;
    in_pulse = 1'b0;
    stop_clocks();
    scan_mode = 1'b1;
    #1000;
    scan_clock = 1'b1;
    repeat ($urandom_range(4, 16)) @(posedge clk_scan);
    stop_clocks();
    deposit_registers(f7_state, synchronizers);
    scan_mode = 1'b0;
    #1000;
  endtask

  // -------------------------------------------------------------------------
  // Sequence records
  // -------------------------------------------------------------------------

  logic [SPAN:1] isolated;
  logic [SPAN:1] not_ready;
  logic [SPAN:1] in_reset;
  logic [SPAN:1] cfg_isolated;
  logic [SPAN:1] in_config_reset;

  // edges first to last - 1
  function automatic logic [SPAN:1] span(input int first, input int last);
    logic [SPAN:1] record;
    for (int edge_number = 1; edge_number <= SPAN; edge_number++) begin
      record[edge_number] = edge_number >= first && edge_number < last;
    end
    return record;
  endfunction

  function automatic string runs(input logic [SPAN:1] record);
    string list;
    int    first;
    list  = "";
    first = 0;
    for (int edge_number = 1; edge_number <= SPAN + 1; edge_number++) begin
      if (edge_number <= SPAN && record[edge_number] === 1'b1) begin
        if (first == 0) begin
          first = edge_number;
        end
      end else if (first != 0) begin
        list  = {list, (list == "") ? "" : " ", $sformatf("%0d-%0d", first, edge_number - 1)};
        first = 0;
      end
    end
    return (list == "") ? "none" : list;
  endfunction

  // pulse of low_edges core edges, recorded from its fall
  task automatic record_pulse(input int which, input int low_edges);
    for (int edge_number = 1; edge_number <= SPAN; edge_number++) begin
      if (edge_number == low_edges + 1) begin
        #100;
        if (which == 0) rst_core_n = 1'b1; else rst_cfg_n = 1'b1;
      end
      @(posedge clk_core);
      #1;
      isolated[edge_number]        = core_isolate;
      not_ready[edge_number]       = !core_ready;
      in_reset[edge_number]        = !rst_core_sync_n;
      cfg_isolated[edge_number]    = cfg_isolate;
      in_config_reset[edge_number] = !rst_config_sync_n;
    end
  endtask

  // a core reset and a configuration reset alone, each against the
  // interface's sequence
  task automatic single_resets(input string what);
    int low_edges;

    after_edge();
    rst_core_n = 1'b0;
    low_edges  = $urandom_range(4, 14);
    record_pulse(0, low_edges);
    if (isolated !== span(2, low_edges + 12) || not_ready !== span(3, low_edges + 12) ||
        in_reset !== span(9, low_edges + 11) || cfg_isolated !== '0 || in_config_reset !== '0) begin
      fail($sformatf("%s: core reset of %0d edges: isolated %s, core_ready low %s, in reset %s, cfg isolated %s",
                     what, low_edges, runs(isolated), runs(not_ready), runs(in_reset), runs(cfg_isolated)));
    end

    after_edge();
    rst_cfg_n = 1'b0;
    low_edges = $urandom_range(4, 14);
    record_pulse(1, low_edges);
    if (cfg_isolated !== span(2, low_edges + 8) || in_config_reset !== span(3, low_edges + 7) ||
        isolated !== '0 || not_ready !== '0 || in_reset !== '0) begin
      fail($sformatf("%s: configuration reset of %0d edges: isolated %s, registers in reset %s, core isolated %s",
                     what, low_edges, runs(cfg_isolated), runs(in_config_reset), runs(isolated)));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int seed;
  int starts [2][2];
  int unsupported;
  int unisolated_at_exit;

  initial begin
    errors = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // power-on
    core_cycles(20);
    after_edge();
    set_resets(1'b1);
    core_cycles(30);
    checking = 1'b1;
    single_resets("after power-on");

    // specified use, the four resets after every shift exit
    for (int start = 0; start < 48; start++) begin
      string         what;
      bit            f7_state;
      bit            stopped_assert;
      int            first_break;
      int            low_edges;
      int            first_checked;
      logic [SPAN:1] expected_reset;

      f7_state       = start % 2 == 0;
      stopped_assert = start % 4 >= 2;
      what = $sformatf("start %0d (%s, resets %s)", start, f7_state ? "F7 state" : "random state",
                       stopped_assert ? "before the clocks start" : "after the clocks start");
      shift_and_leave(f7_state, start % 8 >= 4);
      first_break = pulse_breaks;
      if (stopped_assert) begin
        set_resets(1'b0);
        in_pulse = 1'b1;
        #1000;
        functional_clocks = 1'b1;
        core_cycles(1);
      end else begin
        functional_clocks = 1'b1;
        core_cycles($urandom_range(0, 20));
        after_edge();
        set_resets(1'b0);
        in_pulse = 1'b1;
      end
      starts[f7_state][stopped_assert]++;
      low_edges = $urandom_range(4, 10);
      core_cycles(low_edges - 1);
      after_edge();
      set_resets(1'b1);
      in_pulse = 1'b0;
      checking = 1'b1;

      // Release of the interface, edges counted from the rise. A reset pulse
      // shorter than nine edges reaches the core logic only after the rise.
      for (int edge_number = 1; edge_number <= 16; edge_number++) begin
        @(posedge clk_core);
        #1;
        isolated[edge_number]        = core_isolate;
        not_ready[edge_number]       = !core_ready;
        in_reset[edge_number]        = !rst_core_sync_n;
        cfg_isolated[edge_number]    = cfg_isolate;
        in_config_reset[edge_number] = !rst_config_sync_n;
      end
      first_checked  = (low_edges >= 9) ? 1 : 10 - low_edges;
      expected_reset = span(first_checked, 11);
      if (isolated[16:1] !== span(1, 12) || not_ready[16:1] !== span(1, 12) ||
          (in_reset[16:1] & span(first_checked, 17)) !== expected_reset ||
          cfg_isolated[16:1] !== span(1, 8) || in_config_reset[16:1] !== span(1, 7)) begin
        fail($sformatf({"%s: release after %0d edges: core isolated %s, core_ready low %s, in reset %s, ",
                        "cfg isolated %s, registers in reset %s"}, what, low_edges, runs(isolated & span(1, 17)),
                       runs(not_ready & span(1, 17)), runs(in_reset & span(1, 17)),
                       runs(cfg_isolated & span(1, 17)), runs(in_config_reset & span(1, 17))));
      end
      if (pulse_breaks != first_break) begin
        break_starts++;
        if (!cleared_after_break) begin
          fail($sformatf("%s: isolation broken while the resets were low, and not reset after", what));
        end
      end
      #(4 * RX_HALF);
      if (!(rst_core_sync_n && rst_cfg_sync_n && rst_config_sync_n && rst_rx_sync_n && rst_dmd_sync_n)) begin
        fail($sformatf("%s: resets not all released", what));
      end
      single_resets(what);
    end
    $display("specified use: %0d shift exits from the F7 state and %0d from random data, %0d and %0d with the resets asserted before the clocks start; isolation held at %0d checks from the release on; %0d breaks in %0d starts while the resets were low, each followed by the core and configuration resets of the pulse",
             starts[1][0] + starts[1][1], starts[0][0] + starts[0][1], starts[1][1], starts[0][1],
             isolation_checks, pulse_breaks, break_starts);

    // Known unsupported case (review F7): the F7 state left without the
    // resets. Its outcome is checked, so that a change of it fails the
    // bench. The core reset acts at the exit with neither crossing isolated,
    // and the controller recovers by itself on core edges 1 to 10.
    for (int trial = 0; trial < 16; trial++) begin
      string what;
      bit    bad_exit;
      what = $sformatf("unsupported trial %0d", trial);
      shift_and_leave(1'b1, 1'b0);
      bad_exit = !rst_core_sync_n && !core_isolate && core_ready && rst_cfg_sync_n && rst_dmd_sync_n;
      unisolated_at_exit += int'(bad_exit);
      if (!bad_exit) begin
        fail($sformatf("%s: at the exit core reset %b, core_isolate %b, core_ready %b; expected a core reset without isolation",
                       what, !rst_core_sync_n, core_isolate, core_ready));
      end
      #($urandom_range(1, 2000));
      functional_clocks = 1'b1;
      for (int edge_number = 1; edge_number <= SPAN; edge_number++) begin
        @(posedge clk_core);
        #1;
        isolated[edge_number]        = core_isolate;
        not_ready[edge_number]       = !core_ready;
        in_reset[edge_number]        = !rst_core_sync_n;
        cfg_isolated[edge_number]    = cfg_isolate;
        in_config_reset[edge_number] = !rst_config_sync_n;
      end
      if (isolated !== span(1, 10) || not_ready !== span(1, 10) || in_reset !== span(1, 9) ||
          cfg_isolated !== '0 || in_config_reset !== '0) begin
        fail($sformatf("%s: after the exit core isolated %s, core_ready low %s, in reset %s, cfg isolated %s",
                       what, runs(isolated), runs(not_ready), runs(in_reset), runs(cfg_isolated)));
      end
      unsupported++;
    end
    $display("KNOWN UNSUPPORTED (review F7): %0d shift exits from the F7 state without the resets: core reset without isolation at the exit in %0d, isolated from core edge 1, core released at edge 9, isolation lifted at edge 10",
             unsupported, unisolated_at_exit);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
