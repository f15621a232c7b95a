// ===========================================================================
// pwe_estimator_tb.sv : estimator unit testbench
// ===========================================================================

module pwe_estimator_tb;
  import pwe_pkg::*;

  localparam int MAX_CYCLES = 40000;
  localparam int MAX_READS  = 8000;
  localparam int MAX_WRITES = 8000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  pwe_config_t           cfg;
  logic                  clear_sums;
  logic                  in_valid;
  logic [9:0]            in_index;
  frame_tag_t            in_tag;
  logic signed [Y_W-1:0] in_re;
  logic signed [Y_W-1:0] in_im;
  logic [1:0]            ref_symbol;
  logic [9:0]            ref_tone;
  logic [1:0]            ref_bits;
  logic                  rd_req;
  logic [1:0]            rd_antenna;
  logic [1:0]            rd_bank;
  logic [7:0]            rd_row;
  logic [63:0]           rd_data;
  logic                  wr_req;
  logic [1:0]            wr_antenna;
  logic [1:0]            wr_bank;
  logic [7:0]            wr_row;
  logic [63:0]           wr_data;
  logic signed [41:0]    freq_re;
  logic signed [41:0]    freq_im;
  logic                  frame_done;

  pwe_estimator u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg        (cfg),
    .clear_sums (clear_sums),
    .in_valid   (in_valid),
    .in_index   (in_index),
    .in_tag     (in_tag),
    .in_re      (in_re),
    .in_im      (in_im),
    .ref_symbol (ref_symbol),
    .ref_tone   (ref_tone),
    .ref_bits   (ref_bits),
    .rd_req     (rd_req),
    .rd_antenna (rd_antenna),
    .rd_bank    (rd_bank),
    .rd_row     (rd_row),
    .rd_data    (rd_data),
    .wr_req     (wr_req),
    .wr_antenna (wr_antenna),
    .wr_bank    (wr_bank),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .freq_re    (freq_re),
    .freq_im    (freq_im),
    .frame_done (frame_done)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [127:0] stimulus [MAX_CYCLES];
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
      folder = "build/unit/pwe_estimator_a";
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
  int          frames_done = 0;
  logic [63:0] macro_data;
  logic [4:0]  read_history;
  logic [1:0]  read_antenna_history [5];
  logic [1:0]  read_bank_history [5];

  function automatic int address(logic [1:0] antenna, logic [1:0] bank, logic [7:0] row);
    return int'(antenna) * 768 + int'(bank) * 256 + int'(row);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_req) begin
        if (read_count >= int'(counts[1])) begin
          $display("ERROR extra read %0d %0d %0d", rd_antenna, rd_bank, rd_row);
          errors++;
        end else if ({rd_antenna, rd_bank, rd_row} != reads[read_count]) begin
          if (errors < 10) begin
            $display("ERROR read %0d at antenna %0d bank %0d row %0d, expected %h",
                     read_count, rd_antenna, rd_bank, rd_row, reads[read_count]);
          end
          errors++;
        end
        read_count++;
        macro_data <= store[address(rd_antenna, rd_bank, rd_row)];
      end else begin
        macro_data <= 'x;
      end
      rd_data <= macro_data;

      if (wr_req) begin
        if (write_count >= int'(counts[2])) begin
          $display("ERROR extra write %0d %0d %0d", wr_antenna, wr_bank, wr_row);
          errors++;
        end else if ({wr_antenna, wr_bank, wr_row, wr_data} != writes[write_count]) begin
          if (errors < 10) begin
            $display("ERROR write %0d at antenna %0d bank %0d row %0d data %h, expected %h",
                     write_count, wr_antenna, wr_bank, wr_row, wr_data, writes[write_count]);
          end
          errors++;
        end
        write_count++;
        store[address(wr_antenna, wr_bank, wr_row)] <= wr_data;
      end

      // schedule rules of the store port
      if (rd_req && wr_req && rd_antenna == wr_antenna && rd_bank == wr_bank) begin
        $display("ERROR read and write of one macro in one cycle");
        errors++;
      end
      if (read_history[3] && !(wr_req && wr_antenna == read_antenna_history[3]
                               && wr_bank == read_bank_history[3])) begin
        $display("ERROR no write-back four cycles after a read");
        errors++;
      end
      read_history <= {read_history[3:0], rd_req};
      read_antenna_history[0] <= rd_antenna;
      read_bank_history[0]    <= rd_bank;
      for (int i = 1; i < 5; i++) begin
        read_antenna_history[i] <= read_antenna_history[i - 1];
        read_bank_history[i]    <= read_bank_history[i - 1];
      end

      if (frame_done) begin
        frames_done++;
      end
    end else begin
      read_history <= '0;
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus and final checks
  // -------------------------------------------------------------------------

  initial begin
    clear_sums = 1'b0;
    in_valid   = 1'b0;
    in_index   = '0;
    in_tag     = '0;
    in_re      = '0;
    in_im      = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int c = 0; c < int'(counts[0]); c++) begin
      clear_sums <= stimulus[c][100];
      in_valid   <= stimulus[c][99];
      in_index   <= stimulus[c][98:89];
      in_tag     <= stimulus[c][88:83];
      in_re      <= stimulus[c][43:22];
      in_im      <= stimulus[c][21:0];
      @(posedge clk);
    end
    clear_sums <= 1'b0;
    in_valid   <= 1'b0;
    repeat (20) @(posedge clk);

    if (read_count != int'(counts[1]) || write_count != int'(counts[2])) begin
      $display("ERROR %0d reads and %0d writes, expected %0d and %0d",
               read_count, write_count, counts[1], counts[2]);
      errors++;
    end
    if (frames_done != int'(counts[3])) begin
      $display("ERROR %0d frames done, expected %0d", frames_done, counts[3]);
      errors++;
    end
    if (freq_re != sums[0] || freq_im != sums[1]) begin
      $display("ERROR frequency sum %0d %0d, expected %0d %0d", freq_re, freq_im,
               $signed(sums[0]), $signed(sums[1]));
      errors++;
    end
    $display("%0d cycles, %0d reads, %0d writes, %0d frames, %0d errors",
             counts[0], read_count, write_count, frames_done, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
