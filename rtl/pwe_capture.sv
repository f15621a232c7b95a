// ===========================================================================
// pwe_capture.sv : sample register, crossing, arming and ring write
// ===========================================================================

module pwe_capture
  import pwe_pkg::*;
(
  // receive side
  input  logic              clk_rx,
  input  logic              rst_rx_n,
  input  logic [127:0]      rx_data,
  input  logic              rx_valid,
  input  logic              rx_last,

  // core side
  input  logic              clk_aon,
  input  logic              clk_ring,
  input  logic              rst_core_n,

  // arm command from the register block, one clk_cfg cycle
  input  logic              cmd_arm,
  input  logic              cfg_isolate,
  output logic              arm_event,
  input  logic              arm_accept,

  // gate wake requests
  output logic              ring_wake,
  output logic              replay_wake,

  // ring write
  output logic              ring_wr_en,
  output logic [SLOT_W-1:0] ring_wr_slot,
  output logic [127:0]      ring_wr_data,

  // replay start
  output logic              start_replay,
  output logic [SLOT_W-1:0] last_slot,

  // status and event strobes
  output logic              armed,
  output logic              ev_captured,
  output logic              ev_early_last,
  output logic              ev_rx_reset
);

  // -------------------------------------------------------------------------
  // Receive clock side
  // -------------------------------------------------------------------------

  // The sample register has no reset: the core reads it without a synchronizer, behind the toggle, so no
  // reset may change it under a take. A receive reset stops the loads instead and reaches the core as
  // rx_up, so that the core stops taking through its own synchronizer of rx_up alone. rst_rx_n is the
  // synchronized receive reset, which asserts at once.
  //
  // rx_open is the reset level taken on clk_rx edges, rx_open_q one edge later. The toggle is cleared
  // only on edges after rx_open was low. rx_up falls at once with the reset and rises only two edges
  // after rx_open does, and rx_reset_done keeps it low on the edge at which the reset synchronizer
  // releases, before rx_open has seen the reset. So the toggle changes by a clear only while rx_up has
  // been low for at least one clk_rx cycle and stays low for two more, and the core takes no word for it.
  // Words load from the edge on which rx_up rises, so none is lost while the core sees rx_up high.

  logic [127:0] sample_data;
  logic         sample_last;
  logic         sample_toggle;
  logic         rx_open;
  logic         rx_open_q;
  logic         rx_reset_done;
  logic         rx_up;
  logic         sample_enable;

  always_ff @(posedge clk_rx) begin
    rx_open   <= rst_rx_n;
    rx_open_q <= rx_open;
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_reset_done <= 1'b0;
      rx_up         <= 1'b0;
    end else begin
      rx_reset_done <= 1'b1;
      rx_up         <= rx_open & rx_open_q & rx_reset_done;
    end
  end

  assign sample_enable = rx_valid & rx_open & rx_open_q;

  always_ff @(posedge clk_rx) begin
    if (sample_enable) begin
      sample_data <= rx_data;
      sample_last <= rx_last;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!rx_open) begin
      sample_toggle <= 1'b0;
    end else if (sample_enable) begin
      sample_toggle <= ~sample_toggle;
    end
  end

  // -------------------------------------------------------------------------
  // Always-on side: sample and reset crossings, arm edge
  // -------------------------------------------------------------------------

  logic toggle_synced;
  logic toggle_seen;
  logic rx_event;
  logic rx_running;
  logic arm_synced;
  logic arm_seen;

  pwe_sync u_toggle_sync (
    .clk   (clk_aon),
    .rst_n (rst_core_n),
    .d     (sample_toggle),
    .q     (toggle_synced)
  );

  // high while the receive side is out of reset and loading words
  pwe_sync u_rx_reset_sync (
    .clk   (clk_aon),
    .rst_n (rst_core_n),
    .d     (rx_up),
    .q     (rx_running)
  );

  // The configuration reset clears the arm command at any time, so it
  // passes a synchronizer although clk_cfg is derived from clk_core.
  pwe_sync u_arm_sync (
    .clk   (clk_aon),
    .rst_n (rst_core_n),
    .d     (cmd_arm),
    .q     (arm_synced)
  );

  always_ff @(posedge clk_aon or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
      arm_seen    <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      arm_seen    <= arm_synced;
    end
  end

  // A receive reset clears the toggle only while the synchronized rx_up is
  // low, so the clear is never taken as a sample.
  assign rx_event  = toggle_synced ^ toggle_seen;
  // no arm command is taken while the configuration reset is under way
  assign arm_event = arm_synced & ~arm_seen & ~cfg_isolate;

  // -------------------------------------------------------------------------
  // Ring side: arming, write slot, word count
  // -------------------------------------------------------------------------

  logic              take;
  logic              abort;
  logic              burst_full;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] word_count;
  logic [SLOT_W-1:0] last_slot_q;

  assign take       = armed & rx_event & rx_running;
  assign abort      = armed & ~rx_running;
  assign burst_full = word_count >= SLOT_W'(RING_SLOTS - 1);

  always_ff @(posedge clk_ring or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed       <= 1'b0;
      write_slot  <= '0;
      word_count  <= '0;
      last_slot_q <= '0;
    end else if (abort) begin
      armed <= 1'b0;
    end else if (take) begin
      if (write_slot == SLOT_W'(RING_SLOTS - 1)) begin
        write_slot <= '0;
      end else begin
        write_slot <= write_slot + 1'b1;
      end
      if (word_count != SLOT_W'(RING_SLOTS)) begin
        word_count <= word_count + 1'b1;
      end
      if (sample_last) begin
        armed       <= 1'b0;
        last_slot_q <= write_slot;
      end
    end else if (arm_accept) begin
      armed      <= 1'b1;
      write_slot <= '0;
      word_count <= '0;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  // Ring data come straight from the sample register, which holds for a
  // whole receive cycle around the toggle that qualifies them.
  assign ring_wr_en   = take;
  assign ring_wr_slot = write_slot;
  assign ring_wr_data = sample_data;

  assign start_replay  = take & sample_last & burst_full;
  assign ev_captured   = start_replay;
  assign ev_early_last = take & sample_last & ~burst_full;
  assign ev_rx_reset   = abort;

  // the last slot is valid with start_replay and held after it
  assign last_slot = start_replay ? write_slot : last_slot_q;

  assign ring_wake   = arm_event | take | abort;
  assign replay_wake = arm_event | start_replay;

endmodule
