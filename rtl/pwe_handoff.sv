// ===========================================================================
// pwe_handoff.sv : bank reader, packer, asynchronous FIFO and link
// ===========================================================================

module pwe_handoff
  import pwe_pkg::*;
(
  // core side
  input  logic               clk,
  input  logic               rst_n,
  input  pwe_config_t        cfg,
  input  logic               start,
  input  logic signed [15:0] hdr_delay,
  input  logic signed [15:0] hdr_shift,
  input  logic signed [31:0] hdr_dinc,
  input  logic               hdr_saturated,

  // channel store read port, read data two cycles after the request
  output logic               cs_req,
  output logic [1:0]         cs_antenna,
  output logic [1:0]         cs_bank,
  output logic [7:0]         cs_row,
  input  logic [63:0]        cs_rdata,

  output logic               busy,
  output logic               ev_done,
  output logic [15:0]        count,

  // demodulator side
  input  logic               clk_dmd,
  input  logic               rst_dmd_n,
  input  logic               core_ready,
  input  logic               scan_mode,
  output logic [127:0]       ho_data,
  output logic               ho_valid,
  output logic               ho_first,
  output logic               ho_last,
  input  logic               ho_ready
);

  localparam int          DEPTH        = 8;
  localparam int          PTR_W        = 4;
  localparam logic [15:0] MARKER       = 16'h5057;
  localparam logic [9:0]  LAST_TONE    = 10'(TONES - 1);
  localparam logic [9:0]  BIN_ZERO     = 10'd306;
  // clk_dmd cycles from reset release to the pointer realignment
  localparam logic [2:0]  SETTLE_LAST  = 3'd5;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int b = PTR_W - 2; b >= 0; b--) begin
      result[b] = result[b+1] ^ value[b];
    end
    return result;
  endfunction

  // tone has a reference in some symbol
  function automatic logic has_any(input logic [9:0] tone, input logic [27:0] refmap);
    logic       found;
    logic [6:0] entry;
    logic [2:0] low_bits;
    found = 1'b0;
    for (int s = 0; s < 4; s++) begin
      entry    = refmap[7*s +: 7];
      low_bits = tone[2:0] & ~(3'b111 << entry[3:2]);
      case (entry[1:0])
        2'd1, 2'd2: found = found | (tone >= 10'd243 && tone <= 10'd369);
        2'd3:       found = found | (low_bits == entry[6:4]);
        default:    found = found;
      endcase
    end
    return found;
  endfunction

  // -------------------------------------------------------------------------
  // Crossing signals
  // -------------------------------------------------------------------------

  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_gray_dmd;
  logic [PTR_W-1:0] taken_gray;
  logic [PTR_W-1:0] taken_gray_core;
  logic             dmd_alive;
  logic             dmd_alive_core;
  logic             last_taken;
  logic             last_taken_core;
  logic             fifo_dmd_rst_n;

  pwe_sync #(.WIDTH(PTR_W)) u_taken_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (taken_gray),
    .q     (taken_gray_core)
  );

  pwe_sync #(.WIDTH(2)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({last_taken, dmd_alive}),
    .q     ({last_taken_core, dmd_alive_core})
  );

  pwe_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk   (clk_dmd),
    .rst_n (fifo_dmd_rst_n),
    .d     (write_gray),
    .q     (write_gray_dmd)
  );

  // -------------------------------------------------------------------------
  // Message control (core)
  // -------------------------------------------------------------------------

  logic             link_seen;
  logic             link_ok;
  logic             active;
  logic             header_pending;
  logic             issued_all;
  logic             written_all;
  logic [1:0]       issue_antenna;
  logic [9:0]       issue_tone;
  logic [7:0]       issue_row;
  logic [1:0]       issue_phase;
  logic [1:0]       issue_bank;
  logic [PTR_W-1:0] alloc_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] taken_core;
  logic [PTR_W-1:0] used;
  logic             room;
  logic             issue;
  logic             issue_last;
  logic             fifo_write;
  logic             message_done;
  logic [15:0]      occasion;
  logic             issue_read;
  logic [3:0]       pipe_valid;
  logic [3:0]       pipe_header;
  logic [3:0]       pipe_last;
  logic [3:0][1:0]  pipe_slot;
  logic [2:0]       pipe_read;
  logic [31:0]      tone_value;
  logic [2:0][31:0] word_low;

  // the link counts as up after two samples, so the taken pointer moved by a
  // realignment on the clk_dmd side has arrived before it is used
  assign link_ok = dmd_alive_core && link_seen;

  assign used  = alloc_ptr - taken_core;
  assign room  = used < PTR_W'(DEPTH);
  assign issue = active && link_ok && !issued_all &&
                 (room || (!header_pending && issue_tone[1:0] != 2'd0));

  assign issue_read   = issue && !header_pending && has_any(issue_tone, cfg.refmap);
  assign issue_last   = !header_pending && issue_antenna == 2'd3 && issue_tone == LAST_TONE;
  assign message_done = active && link_ok && written_all && last_taken_core;

  // bins below zero are tones 0 to 305, one bank ahead of the tone phase
  assign issue_bank = (issue_tone >= BIN_ZERO) ? issue_phase :
                      ((issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_seen  <= 1'b0;
      taken_core <= '0;
      active     <= 1'b0;
      ev_done   <= 1'b0;
      count     <= '0;
      occasion  <= 16'd1;
    end else begin
      link_seen  <= dmd_alive_core;
      taken_core <= from_gray(taken_gray_core);
      ev_done   <= message_done;
      if (message_done) begin
        active   <= 1'b0;
        count    <= occasion;
        occasion <= occasion + 16'd1;
      end else if (start) begin
        active <= 1'b1;
      end
    end
  end

  assign busy = active;

  // a lost link restarts the message from its header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b1;
      issued_all     <= 1'b0;
      written_all    <= 1'b0;
      issue_antenna  <= '0;
      issue_tone     <= '0;
      issue_row      <= '0;
      issue_phase    <= '0;
      alloc_ptr      <= '0;
    end else if (!link_ok || !active) begin
      header_pending <= 1'b1;
      issued_all     <= 1'b0;
      written_all    <= 1'b0;
      issue_antenna  <= '0;
      issue_tone     <= '0;
      issue_row      <= '0;
      issue_phase    <= '0;
      alloc_ptr      <= write_ptr;
    end else begin
      if (fifo_write && pipe_last[3]) begin
        written_all <= 1'b1;
      end
      if (issue) begin
        if (header_pending || issue_tone[1:0] == 2'd0) begin
          alloc_ptr <= alloc_ptr + PTR_W'(1);
        end
        if (header_pending) begin
          header_pending <= 1'b0;
        end else if (issue_last) begin
          issued_all <= 1'b1;
        end else if (issue_tone == LAST_TONE) begin
          issue_antenna <= issue_antenna + 2'd1;
          issue_tone    <= '0;
          issue_row     <= '0;
          issue_phase   <= '0;
        end else begin
          issue_tone  <= issue_tone + 10'd1;
          issue_phase <= (issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1;
          issue_row   <= issue_row + 8'(issue_phase == 2'd2);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Store read and tone pipeline (core)
  // -------------------------------------------------------------------------

  function automatic logic [15:0] tone_part(input logic signed [31:0] value,
                                            input logic [3:0]         ho_shift);
    logic signed [31:0] shifted;
    shifted = (value >>> 4) >>> ho_shift;
    if (shifted > 32'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -32'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_req      <= 1'b0;
      cs_antenna  <= '0;
      cs_bank     <= '0;
      cs_row      <= '0;
      pipe_valid  <= '0;
      pipe_header <= '0;
      pipe_last   <= '0;
      pipe_slot   <= '0;
      pipe_read   <= '0;
    end else begin
      cs_req      <= issue_read;
      cs_antenna  <= issue_antenna;
      cs_bank     <= issue_bank;
      cs_row      <= issue_row;
      pipe_valid  <= {pipe_valid[2:0], issue} & {4{link_ok && active}};
      pipe_header <= {pipe_header[2:0], header_pending};
      pipe_last   <= {pipe_last[2:0], issue_last};
      pipe_slot   <= {pipe_slot[2:0], issue_tone[1:0]};
      pipe_read   <= {pipe_read[1:0], issue_read};
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_read[2]) begin
      tone_value <= {tone_part(cs_rdata[63:32], cfg.ho_shift), tone_part(cs_rdata[31:0], cfg.ho_shift)};
    end else begin
      tone_value <= '0;
    end
    if (pipe_valid[3] && !pipe_header[3] && pipe_slot[3] != 2'd3) begin
      word_low[pipe_slot[3]] <= tone_value;
    end
  end

  // -------------------------------------------------------------------------
  // FIFO write side (core)
  // -------------------------------------------------------------------------

  logic [127:0]           header_word;
  logic [127:0]           write_data;
  logic [DEPTH-1:0][127:0] fifo_data;
  logic [DEPTH-1:0]       fifo_first;
  logic [DEPTH-1:0]       fifo_last;

  assign header_word = {15'd0, hdr_saturated, 6'd0, cfg.n_id, hdr_dinc, hdr_shift, hdr_delay,
                        occasion, MARKER};
  assign write_data  = pipe_header[3] ? header_word : {tone_value, word_low[2], word_low[1], word_low[0]};
  assign fifo_write  = pipe_valid[3] && (pipe_header[3] || pipe_slot[3] == 2'd3) && link_ok && active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (fifo_write) begin
      write_ptr  <= write_ptr + PTR_W'(1);
      write_gray <= to_gray(write_ptr + PTR_W'(1));
    end
  end

  // entries are qualified by the synchronized write pointer
  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[write_ptr[2:0]]  <= write_data;
      fifo_first[write_ptr[2:0]] <= pipe_header[3];
      fifo_last[write_ptr[2:0]]  <= pipe_last[3];
    end
  end

  // -------------------------------------------------------------------------
  // FIFO read side and link (clk_dmd)
  // -------------------------------------------------------------------------

  // core_ready falls CORE_DELAY clk_core cycles before a core reset acts
  // (clock controller). Its synchronizer stops every load of the output
  // register within three clk_dmd cycles, before the reset reaches the read
  // pointers, so that their unequal clearing never loads a word.
  logic core_ready_dmd;

  pwe_sync u_core_ready_sync (
    .clk   (clk_dmd),
    .rst_n (rst_dmd_n),
    .d     (core_ready),
    .q     (core_ready_dmd)
  );

  // The core reset then clears the read pointers at once, so that a write
  // pointer returning to zero never looks like new words, also with
  // clk_dmd stopped; its release is synchronized to clk_dmd.
  logic core_rst_dmd_n;

  pwe_reset_sync u_core_reset_sync (
    .clk        (clk_dmd),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_dmd_n)
  );

  assign fifo_dmd_rst_n = rst_dmd_n & core_rst_dmd_n;

  logic [PTR_W-1:0] fetch_ptr;
  logic [PTR_W-1:0] taken_ptr;
  logic             presented_counted;
  logic             fifo_ready;
  logic             load;
  logic             take;
  logic [2:0]       settle;
  logic             realign;

  assign take       = ho_valid && ho_ready;
  assign fifo_ready = dmd_alive && from_gray(write_gray_dmd) != fetch_ptr;
  assign load       = fifo_ready && core_ready_dmd && (!ho_valid || ho_ready);
  assign realign    = settle == SETTLE_LAST - 3'd2;

  // after its own reset the clk_dmd side skips every word already written
  always_ff @(posedge clk_dmd or negedge rst_dmd_n) begin
    if (!rst_dmd_n) begin
      settle    <= '0;
      dmd_alive <= 1'b0;
    end else if (settle != SETTLE_LAST) begin
      settle    <= settle + 3'd1;
      dmd_alive <= settle == SETTLE_LAST - 3'd1;
    end
  end

  always_ff @(posedge clk_dmd or negedge fifo_dmd_rst_n) begin
    if (!fifo_dmd_rst_n) begin
      fetch_ptr         <= '0;
      taken_ptr         <= '0;
      taken_gray        <= '0;
      presented_counted <= 1'b0;
    end else if (realign) begin
      fetch_ptr         <= from_gray(write_gray_dmd);
      taken_ptr         <= from_gray(write_gray_dmd);
      taken_gray        <= write_gray_dmd;
      presented_counted <= 1'b0;
    end else begin
      if (load) begin
        fetch_ptr <= fetch_ptr + PTR_W'(1);
      end
      if (take && presented_counted) begin
        taken_ptr  <= taken_ptr + PTR_W'(1);
        taken_gray <= to_gray(taken_ptr + PTR_W'(1));
      end
      if (load) begin
        presented_counted <= 1'b1;
      end else if (take) begin
        presented_counted <= 1'b0;
      end
    end
  end

  // output register, kept through a core reset until taken
  always_ff @(posedge clk_dmd or negedge rst_dmd_n) begin
    if (!rst_dmd_n) begin
      ho_valid   <= 1'b0;
      ho_first   <= 1'b0;
      ho_last    <= 1'b0;
      ho_data    <= '0;
      last_taken <= 1'b0;
    end else begin
      if (load) begin
        ho_valid <= 1'b1;
        ho_data  <= fifo_data[fetch_ptr[2:0]];
        ho_first <= fifo_first[fetch_ptr[2:0]];
        ho_last  <= fifo_last[fetch_ptr[2:0]];
      end else if (take) begin
        ho_valid <= 1'b0;
      end
      if (take && ho_last) begin
        last_taken <= 1'b1;
      end else if (take && ho_first) begin
        last_taken <= 1'b0;
      end
    end
  end

endmodule
