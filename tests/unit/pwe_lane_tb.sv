// ===========================================================================
// pwe_lane_tb.sv : lane smoke testbench
// ===========================================================================

module pwe_lane_tb;
  import pwe_pkg::*;

  localparam int MAX_WORDS  = 40000;
  localparam int MAX_READS  = 8000;
  localparam int MAX_WRITES = 8000;
  localparam int MAX_FLUSH  = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  pwe_config_t        cfg;
  logic               in_valid;
  logic               in_first;
  logic               in_window;
  logic               in_flush;
  logic [31:0]        in_data;
  logic [31:0]        in_phase;
  logic [31:0]        in_inc;
  frame_tag_t         in_tag;
  logic               clear_sums;
  logic [1:0]         ref_symbol;
  logic [9:0]         ref_tone;
  logic [1:0]         ref_bits;
  logic               cs_rd_req;
  logic [1:0]         cs_rd_antenna;
  logic [1:0]         cs_rd_bank;
  logic [7:0]         cs_rd_row;
  logic [63:0]        cs_rdata;
  logic               cs_wr_req;
  logic [1:0]         cs_wr_antenna;
  logic [1:0]         cs_wr_bank;
  logic [7:0]         cs_wr_row;
  logic [63:0]        cs_wdata;
  logic signed [41:0] freq_re;
  logic signed [41:0] freq_im;
  logic               idle;

  pwe_lane u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .cfg           (cfg),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_window     (in_window),
    .in_flush      (in_flush),
    .in_data       (in_data),
    .in_phase      (in_phase),
    .in_inc        (in_inc),
    .in_tag        (in_tag),
    .clear_sums    (clear_sums),
    .ref_symbol    (ref_symbol),
    .ref_tone      (ref_tone),
    .ref_bits      (ref_bits),
    .cs_rd_req     (cs_rd_req),
    .cs_rd_antenna (cs_rd_antenna),
    .cs_rd_bank    (cs_rd_bank),
    .cs_rd_row     (cs_rd_row),
    .cs_rdata      (cs_rdata),
    .cs_wr_req     (cs_wr_req),
    .cs_wr_antenna (cs_wr_antenna),
    .cs_wr_bank    (cs_wr_bank),
    .cs_wr_row     (cs_wr_row),
    .cs_wdata      (cs_wdata),
    .freq_re       (freq_re),
    .freq_im       (freq_im),
    .idle          (idle)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [127:0] stimulus [MAX_WORDS];
  logic [31:0]  config_words [7];
  logic [1:0]   ref_table [4096];
  logic [63:0]  store [3072];
  logic [11:0]  reads [MAX_READS];
  logic [75:0]  writes [MAX_WRITES];
  logic [41:0]  sums [2];
  logic [31:0]  counts [4];
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/pwe_lane_a";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/refbits.hex"}, ref_table);
    $readmemh({folder, "/store.hex"}, store);
    $readmemh({folder, "/reads.hex"}, reads);
    $readmemh({folder, "/writes.hex"}, writes);
    $readmemh({folder, "/sums.hex"}, sums);
  end

  always_comb begin
    cfg            = '0;
    cfg.n_id       = config_words[0][9:0];
    cfg.mu         = config_words[1][2:0];
    cfg.prod_shift = config_words[2][3:0];
    cfg.refmap     = {config_words[6][6:0], config_words[5][6:0],
                      config_words[4][6:0], config_words[3][6:0]};
  end

  // -------------------------------------------------------------------------
  // QPSK reference lookup, one cycle
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    ref_bits <= ref_table[{ref_symbol, ref_tone}];
  end

  // -------------------------------------------------------------------------
  // Channel store, read data two cycles after the request
  // -------------------------------------------------------------------------

  int          errors = 0;
  int          read_count = 0;
  int          write_count = 0;
  logic [63:0] macro_data;
  logic [4:0]  read_history;
  logic [1:0]  read_antenna_history [5];
  logic [1:0]  read_bank_history [5];

  function automatic int address(logic [1:0] antenna, logic [1:0] bank, logic [7:0] row);
    return int'(antenna) * 768 + int'(bank) * 256 + int'(row);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (cs_rd_req) begin
        if (read_count >= int'(counts[1])) begin
          $display("ERROR extra read %0d %0d %0d", cs_rd_antenna, cs_rd_bank, cs_rd_row);
          errors++;
        end else if ({cs_rd_antenna, cs_rd_bank, cs_rd_row} != reads[read_count]) begin
          if (errors < 10) begin
            $display("ERROR read %0d at antenna %0d bank %0d row %0d, expected %h",
                     read_count, cs_rd_antenna, cs_rd_bank, cs_rd_row, reads[read_count]);
          end
          errors++;
        end
        read_count++;
        macro_data <= store[address(cs_rd_antenna, cs_rd_bank, cs_rd_row)];
      end else begin
        macro_data <= 'x;
      end
      cs_rdata <= macro_data;

      if (cs_wr_req) begin
        if (write_count >= int'(counts[2])) begin
          $display("ERROR extra write %0d %0d %0d", cs_wr_antenna, cs_wr_bank, cs_wr_row);
          errors++;
        end else if ({cs_wr_antenna, cs_wr_bank, cs_wr_row, cs_wdata} != writes[write_count]) begin
          if (errors < 10) begin
            $display("ERROR write %0d at antenna %0d bank %0d row %0d data %h, expected %h",
                     write_count, cs_wr_antenna, cs_wr_bank, cs_wr_row, cs_wdata, writes[write_count]);
          end
          errors++;
        end
        write_count++;
        store[address(cs_wr_antenna, cs_wr_bank, cs_wr_row)] <= cs_wdata;
      end

      // schedule rules of the store port
      if (cs_rd_req && cs_wr_req && cs_rd_antenna == cs_wr_antenna && cs_rd_bank == cs_wr_bank) begin
        $display("ERROR read and write of one macro in one cycle");
        errors++;
      end
      if (read_history[3] && !(cs_wr_req && cs_wr_antenna == read_antenna_history[3]
                               && cs_wr_bank == read_bank_history[3])) begin
        $display("ERROR no write-back four cycles after a read");
        errors++;
      end
      read_history <= {read_history[3:0], cs_rd_req};
      read_antenna_history[0] <= cs_rd_antenna;
      read_bank_history[0]    <= cs_rd_bank;
      for (int i = 1; i < 5; i++) begin
        read_antenna_history[i] <= read_antenna_history[i - 1];
        read_bank_history[i]    <= read_bank_history[i - 1];
      end
    end else begin
      read_history <= '0;
    end
  end

  // -------------------------------------------------------------------------
  // Passes and flushes
  // -------------------------------------------------------------------------

  int word = 0;

  task automatic stream_pass(input int jobs);
    for (int i = 0; i < jobs * 1152; i++) begin
      in_valid   <= 1'b1;
      in_first   <= stimulus[word][127];
      in_window  <= stimulus[word][126];
      in_tag     <= stimulus[word][123:118];
      clear_sums <= stimulus[word][117];
      in_phase   <= stimulus[word][95:64];
      in_inc     <= stimulus[word][63:32];
      in_data    <= stimulus[word][31:0];
      word++;
      @(posedge clk);
    end
    in_valid   <= 1'b0;
    in_first   <= 1'b0;
    in_window  <= 1'b0;
    clear_sums <= 1'b0;
  endtask

  task automatic flush(output int cycles);
    cycles = 0;
    in_flush <= 1'b1;
    @(posedge clk);
    do begin
      @(posedge clk);
      cycles++;
    end while (!idle && cycles < MAX_FLUSH);
    in_flush <= 1'b0;
  endtask

  int flush_cycles [2];

  initial begin
    in_valid   = 1'b0;
    in_first   = 1'b0;
    in_window  = 1'b0;
    in_flush   = 1'b0;
    in_data    = '0;
    in_phase   = '0;
    in_inc     = '0;
    in_tag     = '0;
    clear_sums = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if (!idle) begin
      $display("ERROR lane not idle after reset");
      errors++;
    end

    stream_pass(int'(counts[0]));
    flush(flush_cycles[0]);
    stream_pass(int'(counts[3]));
    flush(flush_cycles[1]);
    repeat (20) @(posedge clk);

    if (flush_cycles[0] >= MAX_FLUSH || flush_cycles[1] >= MAX_FLUSH) begin
      $display("ERROR lane never idle after the flush");
      errors++;
    end
    if (read_count != int'(counts[1]) || write_count != int'(counts[2])) begin
      $display("ERROR %0d reads and %0d writes, expected %0d and %0d",
               read_count, write_count, counts[1], counts[2]);
      errors++;
    end
    if (freq_re != sums[0] || freq_im != sums[1]) begin
      $display("ERROR frequency sum %0d %0d, expected %0d %0d", freq_re, freq_im,
               $signed(sums[0]), $signed(sums[1]));
      errors++;
    end
    $display("flush %0d and %0d cycles, %0d reads, %0d writes, %0d errors",
             flush_cycles[0], flush_cycles[1], read_count, write_count, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
