// ===========================================================================
// pwe_sequencer.sv : shadow configuration, jobs, passes, reference table
// ===========================================================================

module pwe_sequencer
  import pwe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // arming
  input  pwe_config_t              cfg_live,
  input  logic                     arm_event,
  input  logic                     capture_armed,
  output logic                     arm_accept,
  output pwe_config_t              cfg,

  // capture
  input  logic                     start_replay,
  input  logic [SLOT_W-1:0]        last_slot,

  // ring read
  output logic                     ring_rd_en,
  output logic [SLOT_W-1:0]        ring_rd_slot,
  input  logic [127:0]             ring_rd_data,

  // lane sample streams
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES-1:0]         lane_first,
  output logic [LANES-1:0]         lane_window,
  output logic [LANES-1:0]         lane_flush,
  output logic [LANES-1:0][31:0]   lane_data,
  output logic [31:0]              lane_phase,
  output logic [31:0]              lane_inc,
  output frame_tag_t [LANES-1:0]   lane_tag,
  output logic                     lane_clear_sums,
  input  logic [LANES-1:0]         lane_idle,

  // QPSK reference lookup, one cycle
  input  logic [LANES-1:0][1:0]    ref_symbol,
  input  logic [LANES-1:0][9:0]    ref_tone,
  output logic [LANES-1:0][1:0]    ref_bits,

  // solver
  output logic                     solver_start,
  input  logic                     solver_done,
  input  logic signed [15:0]       solver_shift,
  input  logic signed [31:0]       solver_dinc,
  input  logic                     solver_saturated,

  // hand-off
  output logic                     handoff_start,
  input  logic                     handoff_busy,

  // status and event strobes
  output logic                     replay_active,
  output logic                     replay_busy,
  output logic                     ev_arm_busy,
  output logic                     ev_bad_config,
  output logic                     ev_saturated
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // A third lane would need a second ring read port, so any other count stops elaboration.
  if (LANES != 1 && LANES != 2) begin : g_lanes_unsupported
    lane_count_must_be_one_or_two unsupported_lane_count ();
  end

  localparam int ROUNDS      = SYMBOLS * ANTENNAS / LANES;
  localparam int ROUND_W     = 4;
  localparam int COUNT_W     = 11;
  localparam int WINDOW_END  = JOB_MARGIN + FFT_N;
  localparam int FLUSH_MIN   = 1024;
  localparam int CALC_AT     = 8;
  localparam int CALC_LAST   = 14;

  // ---------------------------------------------------------------------------
  // Arming
  // ---------------------------------------------------------------------------

  logic cfg_ok;
  logic busy;

  always_comb begin
    cfg_ok = (cfg_live.n_id < 10'd1008);
    for (int s = 0; s < SYMBOLS; s++) begin
      if (cfg_live.win[s] < 13'd64 || cfg_live.win[s] > 13'd3520) begin
        cfg_ok = 1'b0;
      end
    end
    for (int s = 0; s < SYMBOLS - 1; s++) begin
      if (cfg_live.win[s] >= cfg_live.win[s+1]) begin
        cfg_ok = 1'b0;
      end
    end
  end

  // Capture may drop its armed flag in the cycle of start_replay, so that cycle counts as busy.
  assign busy          = capture_armed | start_replay | replay_active;
  assign arm_accept    = arm_event & cfg_ok & ~busy;
  assign ev_arm_busy   = arm_event & busy;
  assign ev_bad_config = arm_event & ~busy & ~cfg_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
    end else if (arm_accept) begin
      cfg <= cfg_live;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREP,
    S_STREAM,
    S_DRAIN,
    S_SOLVE,
    S_HANDOFF_START,
    S_HANDOFF_WAIT
  } state_t;

  state_t                    state;
  logic                      pass2;
  logic signed [15:0]        window_shift;
  logic [SLOT_W-1:0]         end_slot;
  logic [COUNT_W-1:0]        count;
  logic [ROUND_W-1:0]        round;
  logic [4:0]                calc_step;
  logic [ROUND_W-1:0]        calc_round;
  logic [SLOT_W-1:0]         next_slot;
  logic                      flush_exit;
  logic                      last_count;
  logic                      last_round;

  assign last_count = (count == COUNT_W'(JOB_LEN - 1));
  assign last_round = (round == ROUND_W'(ROUNDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      pass2           <= 1'b0;
      window_shift    <= '0;
      end_slot       <= '0;
      lane_inc        <= '0;
      replay_active   <= 1'b0;
      replay_busy     <= 1'b0;
      lane_clear_sums <= 1'b0;
      solver_start    <= 1'b0;
      handoff_start   <= 1'b0;
      ring_rd_en      <= 1'b0;
      ring_rd_slot    <= '0;
      count           <= '0;
      round           <= '0;
    end else begin
      lane_clear_sums <= 1'b0;
      solver_start    <= 1'b0;
      handoff_start   <= 1'b0;
      unique case (state)
        S_IDLE: begin
          if (start_replay) begin
            state           <= S_PREP;
            pass2           <= 1'b0;
            window_shift    <= '0;
            end_slot       <= last_slot;
            lane_inc        <= cfg.nco_inc;
            replay_active   <= 1'b1;
            replay_busy     <= 1'b1;
            lane_clear_sums <= 1'b1;
          end
        end
        S_PREP: begin
          // The solver's correction is registered alone and the configured increment added
          // a cycle later, which keeps the solver's output off the adder.
          if (pass2 && calc_step == 5'd1) begin
            lane_inc     <= lane_inc + cfg.nco_inc;
          end
          if (calc_step == '0) begin
            state        <= S_STREAM;
            ring_rd_en   <= 1'b1;
            ring_rd_slot <= next_slot;
            count        <= '0;
            round        <= '0;
          end
        end
        S_STREAM: begin
          if (!last_count) begin
            count        <= count + 1'b1;
            ring_rd_slot <= (ring_rd_slot == SLOT_W'(RING_SLOTS - 1)) ? '0 : ring_rd_slot + 1'b1;
          end else if (!last_round) begin
            count        <= '0;
            round        <= round + 1'b1;
            ring_rd_slot <= next_slot;
          end else begin
            state        <= S_DRAIN;
            ring_rd_en   <= 1'b0;
          end
        end
        S_DRAIN: begin
          if (flush_exit) begin
            state         <= pass2 ? S_HANDOFF_START : S_SOLVE;
            solver_start  <= ~pass2;
            handoff_start <= pass2;
          end
        end
        S_SOLVE: begin
          if (solver_done) begin
            state        <= S_PREP;
            pass2        <= 1'b1;
            window_shift <= solver_shift;
            lane_inc     <= solver_dinc;
          end
        end
        S_HANDOFF_START: begin
          state       <= S_HANDOFF_WAIT;
          replay_busy <= 1'b0;
        end
        S_HANDOFF_WAIT: begin
          if (!handoff_busy) begin
            state         <= S_IDLE;
            replay_active <= 1'b0;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign ev_saturated = (state == S_SOLVE) & solver_done & solver_saturated;

  // ---------------------------------------------------------------------------
  // Round start slot and phase
  // ---------------------------------------------------------------------------

  // The next round's start slot and NCO phase are worked out from count 8 of the current
  // round, after lane_phase has taken this round's phase at its first sample. The phase
  // is a serial shift-add over the 12 bits of the start position, whose range is 0 to
  // 3,456 because every window lies in 64 to 3,520.
  logic [1:0]          calc_symbol;
  logic [11:0]         start_position;
  logic [SLOT_W-1:0]   slot_sum;
  logic [31:0]         multiplicand;
  logic [11:0]         multiplier;
  logic [31:0]         next_phase;
  logic                calc_request;
  logic signed [15:0]  shifted_start;

  assign calc_symbol   = 2'((32'(calc_round) * LANES) >> 2);
  assign shifted_start = signed'({3'b000, cfg.win[calc_symbol]}) + window_shift - 16'sd64;
  assign calc_request  = ((state == S_IDLE) && start_replay)
                       || ((state == S_SOLVE) && solver_done)
                       || ((state == S_STREAM) && (count == COUNT_W'(CALC_AT)) && !last_round);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_step  <= '0;
      calc_round <= '0;
    end else if (calc_request) begin
      calc_step  <= 5'd1;
      calc_round <= (state == S_STREAM) ? round + 1'b1 : '0;
    end else if (calc_step == 5'(CALC_LAST)) begin
      calc_step  <= '0;
    end else if (calc_step != '0) begin
      calc_step  <= calc_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (calc_step == 5'd1) begin
      start_position <= 12'(shifted_start);
    end

    if (calc_step == 5'd2) begin
      slot_sum     <= end_slot + SLOT_W'(start_position) + 1'b1;
      multiplicand <= lane_inc;
      multiplier   <= start_position;
      next_phase   <= '0;
    end else if (calc_step >= 5'd3) begin
      next_phase   <= next_phase + (multiplier[0] ? multiplicand : 32'd0);
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
    end

    if (calc_step == 5'd3) begin
      next_slot <= (slot_sum >= SLOT_W'(RING_SLOTS)) ? slot_sum - SLOT_W'(RING_SLOTS) : slot_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample pipeline, ring read to lane outputs
  // ---------------------------------------------------------------------------

  // Ring data for the slot read in cycle c arrive in c+2 and leave in registers in c+3.
  logic                            first0;
  logic                            window0;
  logic                            last0;
  logic [1:0]                      symbol0;
  logic [LANES-1:0][1:0]           antenna0;
  logic [1:0]                      valid_pipe;
  logic [1:0]                      first_pipe;
  logic [1:0]                      window_pipe;
  logic [2:0]                      last_pipe;
  logic [1:0][1:0]                 symbol_pipe;
  logic [1:0][LANES-1:0][1:0]      antenna_pipe;

  assign first0  = (count == '0);
  assign window0 = (count >= COUNT_W'(JOB_MARGIN)) && (count < COUNT_W'(WINDOW_END));
  assign last0   = last_count && last_round;
  assign symbol0 = 2'((32'(round) * LANES) >> 2);

  for (genvar l = 0; l < LANES; l++) begin : g_antenna
    assign antenna0[l] = 2'(32'(round) * LANES + l);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      first_pipe   <= '0;
      window_pipe  <= '0;
      last_pipe    <= '0;
      symbol_pipe  <= '0;
      antenna_pipe <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[0], ring_rd_en};
      first_pipe   <= {first_pipe[0], ring_rd_en & first0};
      window_pipe  <= {window_pipe[0], ring_rd_en & window0};
      last_pipe    <= {last_pipe[1:0], ring_rd_en & last0};
      symbol_pipe  <= {symbol_pipe[0], symbol0};
      antenna_pipe <= {antenna_pipe[0], antenna0};
    end
  end

  // ---------------------------------------------------------------------------
  // Lane outputs
  // ---------------------------------------------------------------------------

  logic [9:0] flush_count;

  assign flush_exit = lane_flush[0] && (flush_count == 10'(FLUSH_MIN - 1)) && (&lane_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      lane_first  <= '0;
      lane_window <= '0;
      lane_flush  <= '0;
      flush_count <= '0;
      lane_phase  <= '0;
      lane_tag    <= '0;
    end else begin
      lane_valid  <= {LANES{valid_pipe[1]}};
      lane_first  <= {LANES{first_pipe[1]}};
      lane_window <= {LANES{window_pipe[1]}};

      if (last_pipe[2]) begin
        lane_flush  <= '1;
        flush_count <= '0;
      end else if (flush_exit) begin
        lane_flush  <= '0;
      end else if (lane_flush[0] && flush_count != 10'(FLUSH_MIN - 1)) begin
        flush_count <= flush_count + 1'b1;
      end

      if (first_pipe[1]) begin
        lane_phase <= next_phase;
        for (int l = 0; l < LANES; l++) begin
          lane_tag[l] <= {1'b1, pass2, symbol_pipe[1], antenna_pipe[1][l]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] <= ring_rd_data[32*antenna_pipe[1][l] +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // QPSK reference table
  // ---------------------------------------------------------------------------

  // A symbol's table is filled during its first round, one round ahead of its FFT outputs.
  logic         fill_start;
  logic         fill_table;
  logic [30:0]  fill_seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
      fill_table <= 1'b0;
      fill_seed  <= '0;
    end else begin
      fill_start <= ring_rd_en && first0 && pass2
                 && (2'(32'(round) * LANES) == 2'd0)
                 && (cfg.refmap[symbol0][1:0] == 2'd3);
      fill_table <= symbol0[0];
      fill_seed  <= cfg.seed[symbol0];
    end
  end

  pwe_refgen u_refgen (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_start (fill_start),
    .fill_table (fill_table),
    .fill_seed  (fill_seed),
    .ref_symbol (ref_symbol),
    .ref_tone   (ref_tone),
    .ref_bits   (ref_bits)
  );

endmodule
