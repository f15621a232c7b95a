// ===========================================================================
// pwe_sequencer_tb.sv : unit testbench of the replay sequencer
// ===========================================================================

module pwe_sequencer_tb;
  import pwe_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int ROUNDS     = SYMBOLS * ANTENNAS / LANES;
  localparam int PASS_READS = ROUNDS * JOB_LEN;
  localparam int SEEDS      = 8;
  localparam int BITS       = 2 * TONES;
  localparam int FLUSH_MIN  = 1024;

  string vector_dir = "build/unit";
  string inject     = "";

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  pwe_config_t              cfg_live = '0;
  logic                     arm_event = 1'b0;
  logic                     capture_armed = 1'b0;
  logic                     arm_accept;
  pwe_config_t              cfg;
  logic                     start_replay = 1'b0;
  logic [SLOT_W-1:0]        last_slot = '0;
  logic                     ring_rd_en;
  logic [SLOT_W-1:0]        ring_rd_slot;
  logic [127:0]             ring_rd_data;
  logic [LANES-1:0]         lane_valid;
  logic [LANES-1:0]         lane_first;
  logic [LANES-1:0]         lane_window;
  logic [LANES-1:0]         lane_flush;
  logic [LANES-1:0][31:0]   lane_data;
  logic [31:0]              lane_phase;
  logic [31:0]              lane_inc;
  frame_tag_t [LANES-1:0]   lane_tag;
  logic                     lane_clear_sums;
  logic [LANES-1:0]         lane_idle;
  logic [LANES-1:0][1:0]    ref_symbol = '0;
  logic [LANES-1:0][9:0]    ref_tone = '0;
  logic [LANES-1:0][1:0]    ref_bits;
  logic                     solver_start;
  logic                     solver_done = 1'b0;
  logic signed [15:0]       solver_shift = '0;
  logic signed [31:0]       solver_dinc = '0;
  logic                     solver_saturated = 1'b0;
  logic                     handoff_start;
  logic                     handoff_busy = 1'b0;
  logic                     replay_active;
  logic                     replay_busy;
  logic                     ev_arm_busy;
  logic                     ev_bad_config;
  logic                     ev_saturated;

  always #5 clk = ~clk;

  pwe_sequencer dut (.*);

  // ---------------------------------------------------------------------------
  // Error count
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ring model, read data two cycles after the request
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] ring_value(int slot, int antenna);
    return 32'((antenna << 28) | (slot << 8) | ((slot * 3 + antenna * 5) & 32'hff));
  endfunction

  logic [127:0] ring_q;

  always_ff @(posedge clk) begin
    if (ring_rd_en) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        ring_q[32*a +: 32] <= ring_value(int'(ring_rd_slot), a);
      end
    end
    ring_rd_data <= ring_q;
  end

  // ---------------------------------------------------------------------------
  // Occasion under test
  // ---------------------------------------------------------------------------

  pwe_config_t        exp_cfg;
  int                 exp_last_slot;
  int                 exp_shift;
  int                 exp_dinc;
  bit                 exp_saturated;
  int                 idle_delay [LANES];
  int                 handoff_length;
  int                 solver_latency;

  function automatic int start_of(int pass, int symbol);
    return int'(exp_cfg.win[symbol]) + (pass != 0 ? exp_shift : 0) - JOB_MARGIN;
  endfunction

  function automatic logic [31:0] increment_of(int pass);
    return exp_cfg.nco_inc + (pass != 0 ? 32'(exp_dinc) : 32'd0);
  endfunction

  function automatic logic [31:0] phase_of(int pass, int symbol);
    longint unsigned product;
    product = longint'(increment_of(pass)) * longint'(start_of(pass, symbol));
    return product[31:0];
  endfunction

  function automatic int slot_of(int pass, int symbol, int sample);
    return (exp_last_slot + 1 + start_of(pass, symbol) + sample) % RING_SLOTS;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring read order
  // ---------------------------------------------------------------------------

  int read_count = 0;
  int read_pass = 0;
  bit read_en_d = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ring_rd_en) begin
        int round;
        int sample;
        int symbol;
        round  = read_count / JOB_LEN;
        sample = read_count % JOB_LEN;
        symbol = round * LANES / ANTENNAS;
        if (read_count >= PASS_READS) begin
          fail("ring read past the end of the pass");
        end else if (int'(ring_rd_slot) != slot_of(read_pass, symbol, sample)) begin
          fail($sformatf("pass %0d round %0d sample %0d: slot %0d, expected %0d",
                         read_pass, round, sample, ring_rd_slot, slot_of(read_pass, symbol, sample)));
        end
        read_count++;
      end else if (read_en_d) begin
        if (read_count != PASS_READS) begin
          fail($sformatf("pass of %0d ring reads, expected %0d", read_count, PASS_READS));
        end
        read_count = 0;
        read_pass  = read_pass ^ 1;
      end
      read_en_d = ring_rd_en;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane streams
  // ---------------------------------------------------------------------------

  int   lane_count = 0;
  int   lane_pass = 0;
  bit   lane_valid_d = 1'b0;
  logic [2:0] read_delay = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (lane_valid != {LANES{read_delay[2]}}) begin
        fail("lane_valid is not the ring read delayed by three cycles");
      end
      read_delay = {read_delay[1:0], ring_rd_en};

      if (lane_valid[0]) begin
        int round;
        int sample;
        if (lane_flush != '0) begin
          fail("lane_flush with lane_valid");
        end
        round  = lane_count / JOB_LEN;
        sample = lane_count % JOB_LEN;
        if (lane_inc != increment_of(lane_pass)) begin
          fail($sformatf("pass %0d: lane_inc %h, expected %h", lane_pass, lane_inc, increment_of(lane_pass)));
        end
        for (int l = 0; l < LANES; l++) begin
          int job;
          int symbol;
          int antenna;
          bit window;
          job     = round * LANES + l;
          symbol  = job / ANTENNAS;
          antenna = job % ANTENNAS;
          window  = (sample >= JOB_MARGIN) && (sample < JOB_MARGIN + FFT_N);
          if (lane_first[l] != (sample == 0)) begin
            fail($sformatf("lane %0d round %0d sample %0d: lane_first %b", l, round, sample, lane_first[l]));
          end
          if (lane_window[l] != window) begin
            fail($sformatf("lane %0d round %0d sample %0d: lane_window %b", l, round, sample, lane_window[l]));
          end
          if (lane_data[l] != ring_value(slot_of(lane_pass, symbol, sample), antenna)) begin
            fail($sformatf("lane %0d round %0d sample %0d: data %h, expected %h", l, round, sample,
                           lane_data[l], ring_value(slot_of(lane_pass, symbol, sample), antenna)));
          end
          if (sample == 0) begin
            logic [31:0] phase;
            frame_tag_t  tag;
            phase = phase_of(lane_pass, symbol);
            if (inject == "phase") begin
              phase = phase + 32'd1;
            end
            tag = '{real_frame: 1'b1, pass2: 1'(lane_pass), symbol: 2'(symbol), antenna: 2'(antenna)};
            if (lane_phase != phase) begin
              fail($sformatf("pass %0d job %0d: lane_phase %h, expected %h", lane_pass, job, lane_phase, phase));
            end
            if (lane_tag[l] != tag) begin
              fail($sformatf("pass %0d job %0d: lane_tag %b, expected %b", lane_pass, job, lane_tag[l], tag));
            end
          end
        end
        lane_count++;
      end else if (lane_valid_d) begin
        if (lane_count != PASS_READS) begin
          fail($sformatf("pass of %0d lane samples, expected %0d", lane_count, PASS_READS));
        end
        if (lane_flush != '1) begin
          fail("lane_flush does not follow the last sample");
        end
        lane_count = 0;
        lane_pass  = lane_pass ^ 1;
      end
      lane_valid_d = lane_valid[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes report idle after their own delay in the flush
  // ---------------------------------------------------------------------------

  int flush_seen = 0;
  int flush_passes = 0;
  bit flush_d = 1'b0;
  bit flush_fell = 1'b0;

  int idle_count = 0;

  always_ff @(posedge clk) begin
    idle_count <= lane_flush[0] ? idle_count + 1 : 0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_idle
    assign lane_idle[l] = lane_flush[l] && (idle_count >= idle_delay[l]);
  end

  // ---------------------------------------------------------------------------
  // Flush length, pass hand-over, solver and hand-off stubs
  // ---------------------------------------------------------------------------

  int solver_starts = 0;
  int handoff_starts = 0;
  int saturated_events = 0;
  int clear_strobes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int expected;
      expected = FLUSH_MIN;
      for (int l = 0; l < LANES; l++) begin
        if (idle_delay[l] + 1 > expected) begin
          expected = idle_delay[l] + 1;
        end
      end
      flush_fell = flush_d && !lane_flush[0];
      if (lane_flush != {LANES{lane_flush[0]}}) begin
        fail("lane_flush differs between lanes");
      end
      if (lane_flush[0]) begin
        flush_seen++;
      end else if (flush_d) begin
        if (flush_seen != expected) begin
          fail($sformatf("flush of %0d cycles, expected %0d", flush_seen, expected));
        end
        flush_seen = 0;
        flush_passes++;
      end
      flush_d = lane_flush[0];

      if (solver_start) begin
        solver_starts++;
        if (!(flush_fell && flush_passes % 2 == 1)) begin
          fail("solver_start not in the first cycle after the pass-1 flush");
        end
        fork
          begin
            repeat (solver_latency) @(posedge clk);
            solver_shift     <= 16'(exp_shift);
            solver_dinc      <= exp_dinc;
            solver_saturated <= exp_saturated;
            solver_done      <= 1'b1;
            @(posedge clk);
            solver_done      <= 1'b0;
            solver_shift     <= 16'sh5a5a;
            solver_dinc      <= 32'sh5a5a5a5a;
            solver_saturated <= 1'b0;
          end
        join_none
      end else if (flush_fell && flush_passes % 2 == 1) begin
        fail("no solver_start after the pass-1 flush");
      end

      if (handoff_start) begin
        handoff_starts++;
        if (!(flush_fell && flush_passes % 2 == 0)) begin
          fail("handoff_start not in the first cycle after the pass-2 flush");
        end
        if (!replay_busy) begin
          fail("replay_busy low in the handoff_start cycle");
        end
        fork
          begin
            handoff_busy <= 1'b1;
            repeat (handoff_length) @(posedge clk);
            handoff_busy <= 1'b0;
            @(posedge clk);
            if (replay_busy) begin
              fail("replay_busy still high after the hand-off started");
            end
            if (!replay_active) begin
              fail("replay_active fell while the hand-off was busy");
            end
            @(posedge clk);
            if (replay_active) begin
              fail("replay_active still high after the hand-off ended");
            end
          end
        join_none
      end else if (flush_fell && flush_passes % 2 == 0 && flush_passes > 0) begin
        fail("no handoff_start after the pass-2 flush");
      end

      if (ev_saturated) begin
        saturated_events++;
        if (!(solver_done && solver_saturated)) begin
          fail("ev_saturated outside a saturated solver_done");
        end
      end else if (solver_done && solver_saturated) begin
        fail("no ev_saturated on a saturated solver_done");
      end

      if (lane_clear_sums) begin
        clear_strobes++;
        if (!replay_active || lane_valid != '0 || ring_rd_en) begin
          fail("lane_clear_sums not at the start of pass 1");
        end
      end
      if ((handoff_busy || lane_valid != '0 || lane_flush != '0) && !replay_active) begin
        fail("replay_active low during a replay");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference table lookups
  // ---------------------------------------------------------------------------

  logic [BITS-1:0]  gold [SEEDS];
  logic [30:0]      seeds [SEEDS];
  int               gold_checks = 0;

  // Lane 0 walks the tones upwards and lane 1 downwards, from the falling edge.
  task automatic sweep_tones(int symbol, logic [BITS-1:0] expected);
    @(negedge clk);
    for (int t = 0; t < TONES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        ref_symbol[l] = 2'(symbol);
        ref_tone[l]   = 10'(l == 0 ? t : TONES - 1 - t);
      end
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        logic [1:0] bits;
        bits = expected[2*ref_tone[l] +: 2];
        if (inject == "gold" && ref_tone[l] == 10'd5) begin
          bits[0] = ~bits[0];
        end
        if (ref_bits[l] !== bits) begin
          fail($sformatf("lane %0d symbol %0d tone %0d: ref_bits %b, expected %b",
                         l, symbol, ref_tone[l], ref_bits[l], bits));
        end
        gold_checks++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Arming
  // ---------------------------------------------------------------------------

  task automatic arm(pwe_config_t value, bit exp_accept, bit exp_busy, bit exp_bad, string name);
    pwe_config_t previous;
    previous   = cfg;
    cfg_live = value;
    @(negedge clk);
    arm_event = 1'b1;
    #1;
    if (arm_accept !== exp_accept || ev_arm_busy !== exp_busy || ev_bad_config !== exp_bad) begin
      fail($sformatf("%s: accept %b busy %b bad %b, expected %b %b %b", name, arm_accept, ev_arm_busy,
                     ev_bad_config, exp_accept, exp_busy, exp_bad));
    end
    @(posedge clk);
    #1;
    arm_event = 1'b0;
    if (exp_accept && cfg !== value) begin
      fail($sformatf("%s: shadow configuration not copied", name));
    end
    if (!exp_accept && cfg !== previous) begin
      fail($sformatf("%s: shadow configuration changed on a rejected arm", name));
    end
  endtask

  function automatic pwe_config_t config_of(int n_id, int w0, int w1, int w2, int w3,
                                            logic [31:0] inc, logic [6:0] kinds [4], int first_seed);
    pwe_config_t value;
    value          = '0;
    value.n_id     = 10'(n_id);
    value.nco_inc  = inc;
    value.mu       = 3'd3;
    value.prod_shift = 4'd2;
    value.guard    = 9'd36;
    value.win[0]   = 13'(w0);
    value.win[1]   = 13'(w1);
    value.win[2]   = 13'(w2);
    value.win[3]   = 13'(w3);
    for (int s = 0; s < SYMBOLS; s++) begin
      value.refmap[s] = kinds[s];
      value.seed[s]   = seeds[(first_seed + s) % SEEDS];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // One occasion: replay and checks of the reference tables
  // ---------------------------------------------------------------------------

  task automatic run_occasion(int slot, int first_seed);
    int passes_before;
    int solver_before;
    int handoff_before;
    int clear_before;
    int saturated_before;
    passes_before    = flush_passes;
    solver_before    = solver_starts;
    handoff_before   = handoff_starts;
    clear_before     = clear_strobes;
    saturated_before = saturated_events;
    exp_cfg          = cfg;
    exp_last_slot    = slot;

    @(negedge clk);
    last_slot    = SLOT_W'(slot);
    start_replay = 1'b1;
    @(negedge clk);
    start_replay = 1'b0;
    last_slot    = '0;

    // arm while pass 1 streams
    wait (lane_valid[0] && lane_tag[0].symbol == 2'd1);
    arm(cfg_live, 1'b0, 1'b1, 1'b0, "arm during pass 1");

    // each QPSK symbol of pass 2, checked in the round after its first one
    for (int s = 0; s < SYMBOLS; s++) begin
      if (exp_cfg.refmap[s][1:0] == 2'd3) begin
        int round;
        round = s * ANTENNAS / LANES + 1;
        wait (lane_first[0] && lane_tag[0].pass2 && lane_tag[0].symbol == 2'(round * LANES / ANTENNAS)
              && lane_tag[0].antenna == 2'(round * LANES % ANTENNAS));
        sweep_tones(s, gold[(first_seed + s) % SEEDS]);
      end
    end

    // arm while the hand-off runs
    wait (handoff_start);
    repeat (3) @(posedge clk);
    arm(cfg_live, 1'b0, 1'b1, 1'b0, "arm during the hand-off");
    wait (!replay_active);
    repeat (4) @(posedge clk);

    if (flush_passes - passes_before != 2) begin
      fail("occasion without two flushes");
    end
    if (solver_starts - solver_before != 1 || handoff_starts - handoff_before != 1
        || clear_strobes - clear_before != 1) begin
      fail("occasion without exactly one solver_start, handoff_start and lane_clear_sums");
    end
    if (saturated_events - saturated_before != int'(exp_saturated)) begin
      fail("wrong count of ev_saturated");
    end

    // only QPSK symbols fill, so each table holds the last QPSK symbol of its parity
    for (int s = SYMBOLS - 2; s < SYMBOLS; s++) begin
      for (int filled = s; filled >= 0; filled -= 2) begin
        if (exp_cfg.refmap[filled][1:0] == 2'd3) begin
          sweep_tones(s, gold[(first_seed + filled) % SEEDS]);
          break;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [6:0]  all_qpsk [4];
    logic [6:0]  mixed [4];
    pwe_config_t good;
    pwe_config_t value;

    void'($value$plusargs("vectors=%s", vector_dir));
    void'($value$plusargs("inject=%s", inject));
    $readmemh({vector_dir, "/pwe_sequencer_seeds.hex"}, seeds);
    $readmemh({vector_dir, "/pwe_sequencer_gold.hex"}, gold);
    if ($isunknown(seeds[SEEDS-1]) || $isunknown(gold[SEEDS-1])) begin
      $display("ERROR: vectors missing in %s", vector_dir);
      $display("UNIT FAIL");
      $finish;
    end

    all_qpsk = '{7'h03, 7'h1b, 7'h33, 7'h4f};
    mixed    = '{7'h03, 7'h03, 7'h00, 7'h02};
    idle_delay     = '{default: 0};
    handoff_length = 40;
    solver_latency = 30;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // configuration checks
    good = config_of(1007, 108, 1204, 2300, 3396, 32'h12345679, all_qpsk, 0);
    value = good; value.n_id = 10'd1008;
    arm(value, 1'b0, 1'b0, 1'b1, "cell identity 1008");
    value = good; value.win[0] = 13'd63;
    arm(value, 1'b0, 1'b0, 1'b1, "window 0 at 63");
    value = good; value.win[3] = 13'd3521;
    arm(value, 1'b0, 1'b0, 1'b1, "window 3 at 3521");
    value = good; value.win[2] = 13'd8000;
    arm(value, 1'b0, 1'b0, 1'b1, "window 2 at 8000");
    value = good; value.win[1] = value.win[0];
    arm(value, 1'b0, 1'b0, 1'b1, "windows 0 and 1 equal");
    value = good; value.win[2] = 13'd1200;
    arm(value, 1'b0, 1'b0, 1'b1, "window 2 before window 1");
    value = good; value.win[3] = 13'd2300;
    arm(value, 1'b0, 1'b0, 1'b1, "windows 2 and 3 equal");
    value = config_of(0, 64, 65, 66, 3520, 32'h0, all_qpsk, 0);
    arm(value, 1'b1, 1'b0, 1'b0, "windows at the limits");

    // busy while capture is armed
    capture_armed = 1'b1;
    arm(good, 1'b0, 1'b1, 1'b0, "arm while armed");
    value = good; value.n_id = 10'd1023;
    arm(value, 1'b0, 1'b1, 1'b0, "bad arm while armed");
    capture_armed = 1'b0;

    // occasion 1: windows of the default map, slot wrap at the start
    arm(good, 1'b1, 1'b0, 1'b0, "occasion 1");
    exp_shift     = -44;
    exp_dinc      = -123457;
    exp_saturated = 1'b0;
    run_occasion(RING_SLOTS - 1, 0);

    // occasion 2: extreme windows, start slot sum of exactly 4,608, late idle, saturated shift
    value = config_of(501, 64, 1100, 2200, 3520, 32'hfedcba98, all_qpsk, 4);
    value.refmap[3] = 7'h01;
    arm(value, 1'b1, 1'b0, 1'b0, "occasion 2");
    exp_shift      = 0;
    exp_dinc       = 32'h7fffffff;
    exp_saturated  = 1'b1;
    idle_delay[LANES-1] = 1500;
    solver_latency = 3;
    handoff_length = 700;
    run_occasion(3571, 4);

    // occasion 3: symbols 2 and 3 without QPSK, positive shift
    value = config_of(3, 200, 1300, 2400, 3400, 32'h00c0ffee, mixed, 6);
    arm(value, 1'b1, 1'b0, 1'b0, "occasion 3");
    exp_shift      = 120;
    exp_dinc       = 77;
    exp_saturated  = 1'b0;
    idle_delay     = '{default: 0};
    idle_delay[0]  = 1023;
    run_occasion(4606, 6);

    $display("checked %0d reference lookups, %0d errors", gold_checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    repeat (500000) @(posedge clk);
    $display("ERROR: time-out");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
