// ===========================================================================
// pwe_ring_gating_tb.sv : gated ring memories against release 1.1
// ===========================================================================

`timescale 1ps / 1ps

module pwe_ring_gating_tb;
  import pwe_pkg::*;

  localparam time CORE_HALF = 355;
  localparam time SCAN_HALF = 5000;
  localparam int  MACROS    = RING_SLOTS / 256;
  localparam int  ROUNDS    = 400;

  // -------------------------------------------------------------------------
  // Clocks and ring branch gate
  // -------------------------------------------------------------------------

  logic clk_core  = 1'b0;
  logic clk_scan  = 1'b0;
  logic scan_mode = 1'b0;
  logic core_run  = 1'b1;
  logic scan_run  = 1'b0;
  logic clk_root;
  logic clk_ring;
  logic ring_enable;
  logic rst_n = 1'b0;

  always #CORE_HALF clk_core = core_run && !clk_core;
  always #SCAN_HALF clk_scan = scan_run && !clk_scan;

  pwe_clock_mux u_mux (
    .clk0    (clk_core),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  pwe_clock_gate u_gate_ring (
    .clk         (clk_root),
    .enable      (ring_enable),
    .test_enable (scan_mode),
    .gclk        (clk_ring)
  );

  // -------------------------------------------------------------------------
  // Both rings on one set of requests
  // -------------------------------------------------------------------------

  logic              wr_en   = 1'bx;
  logic [SLOT_W-1:0] wr_slot = 'x;
  logic [127:0]      wr_data = 'x;
  logic              rd_en   = 1'bx;
  logic [SLOT_W-1:0] rd_slot = 'x;
  logic              wake    = 1'bx;
  logic [127:0]      gated_data;
  logic [127:0]      reference_data;

  // the ring branch opens for every access, while the core is in reset and
  // whenever the sequence asks for it
  assign ring_enable = wr_en | rd_en | wake | !rst_n;

  pwe_ring u_gated (
    .clk       (clk_ring),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .wr_en     (wr_en),
    .wr_slot   (wr_slot),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_slot   (rd_slot),
    .rd_data   (gated_data)
  );

  pwe_ring_release11 u_reference (
    .clk     (clk_ring),
    .rst_n   (rst_n),
    .wr_en   (wr_en),
    .wr_slot (wr_slot),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_slot (rd_slot),
    .rd_data (reference_data)
  );

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int errors = 0;
  bit powered = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // read data against release 1.1 after every edge
  always @(clk_root) begin
    #2;
    if (gated_data !== reference_data) begin
      fail($sformatf("read data %h, release 1.1 %h", gated_data, reference_data));
    end
  end

  // read data against a model of the ring, two ring edges after the read
  logic [127:0] model [RING_SLOTS];
  bit           stage_valid = 1'b0;
  logic [127:0] stage_value;
  int           model_checks = 0;

  always @(posedge clk_ring) begin
    bit           check;
    logic [127:0] expected;

    check    = stage_valid && rst_n;
    expected = stage_value;
    stage_valid = rst_n && !scan_mode && rd_en === 1'b1 && wr_en === 1'b0;
    if (stage_valid) begin
      stage_value = model[rd_slot];
    end
    if (rst_n && !scan_mode && wr_en === 1'b1) begin
      model[wr_slot] = wr_data;
    end
    if (check) begin
      #1;
      model_checks++;
      if (gated_data !== expected) begin
        fail($sformatf("read data %h, written %h", gated_data, expected));
      end
    end
  end

  always @(negedge rst_n) begin
    stage_valid = 1'b0;
  end

  // each memory is clocked on exactly the ring edges that enable it
  int ring_edges = 0;
  int macro_edges = 0;
  int shift_edges = 0;
  int shift_misses = 0;
  int first_reads = 0;

  always @(posedge clk_ring) begin
    ring_edges++;
    if (scan_mode) begin
      shift_edges++;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_check
    logic enabled;

    assign enabled = (wr_en && wr_slot[SLOT_W-1:8] == m) || (rd_en && rd_slot[SLOT_W-1:8] == m);

    // the enable is taken before the edge's own updates
    always @(posedge clk_ring) begin
      logic enabled_here;
      enabled_here = enabled;
      #1;
      if (u_gated.g_macro[m].macro_clk !== 1'b1) begin
        if (scan_mode) begin
          shift_misses++;
        end else if (powered && enabled_here) begin
          fail($sformatf("memory %0d enabled but not clocked", m));
        end
      end else if (!scan_mode && !enabled_here && powered) begin
        fail($sformatf("memory %0d clocked without its enable", m));
      end
      if (powered && $isunknown(u_gated.g_macro[m].macro_clk)) begin
        fail($sformatf("memory %0d clock unknown", m));
      end
    end

    always @(posedge u_gated.g_macro[m].macro_clk) begin
      macro_edges++;
    end

    // whole contents, compared at the end
    task automatic compare_contents();
      for (int a = 0; a < 256; a++) begin
        if (u_gated.g_macro[m].u_sram.g_wide.u_macro.memory[a] !==
            u_reference.g_macro[m].u_sram.g_wide.u_macro.memory[a]) begin
          fail($sformatf("memory %0d address %0d differs", m, a));
        end
      end
    endtask
  end

  // -------------------------------------------------------------------------
  // Requests, launched on core edges
  // -------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic idle();
    wr_en   <= 1'b0;
    rd_en   <= 1'b0;
    wake    <= 1'b0;
    wr_slot <= 13'($urandom_range(0, RING_SLOTS - 1));
    rd_slot <= 13'($urandom_range(0, RING_SLOTS - 1));
    wr_data <= {4{$urandom}};
  endtask

  // DRX capture: one write per sample, with the ring branch woken by it
  int capture_slot = 0;

  task automatic capture(input int samples);
    repeat (samples) begin
      @(posedge clk_core);
      idle();
      core_cycles($urandom_range(0, 3) == 0 ? $urandom_range(0, 3) : 45);
      wr_en        <= 1'b1;
      wr_slot      <= 13'(capture_slot);
      wr_data      <= {$urandom, $urandom, $urandom, $urandom};
      capture_slot = (capture_slot + 1) % RING_SLOTS;
    end
    @(posedge clk_core);
    idle();
  endtask

  // replay job: consecutive reads across memory boundaries with the branch
  // held open, starting in the cycle in which the branch opens
  task automatic replay(input int length);
    int slot;
    slot = $urandom_range(0, RING_SLOTS - 1);
    @(posedge clk_core);
    wake <= 1'b1;
    for (int i = 0; i < length; i++) begin
      rd_en   <= 1'b1;
      rd_slot <= 13'(slot);
      slot    = (slot + 1) % RING_SLOTS;
      if (i == 0) begin
        first_reads++;
      end
      @(posedge clk_core);
    end
    rd_en <= 1'b0;
    core_cycles(2);
    wake <= 1'b0;
  endtask

  // random accesses: read after write, back-to-back reads across memories,
  // reads with the branch woken only in their own cycle
  task automatic scatter(input int count);
    repeat (count) begin
      int kind;
      @(posedge clk_core);
      idle();
      kind = $urandom_range(0, 9);
      wake <= ($urandom_range(0, 3) == 0);
      if (kind < 4) begin
        wr_en   <= 1'b1;
        wr_slot <= 13'($urandom_range(0, RING_SLOTS - 1));
        wr_data <= {$urandom, $urandom, $urandom, $urandom};
      end else if (kind < 8) begin
        rd_en   <= 1'b1;
        rd_slot <= 13'($urandom_range(0, RING_SLOTS - 1));
      end else if (kind < 9) begin
        wr_en   <= 1'b1;
        wr_slot <= rd_slot;
        wr_data <= {$urandom, $urandom, $urandom, $urandom};
      end else begin
        rd_en   <= 1'b1;
        rd_slot <= wr_slot;
      end
    end
  endtask

  // core reset in mid-traffic, with an access in the first cycle after it
  task automatic core_reset();
    #($urandom_range(1, 700));
    rst_n = 1'b0;
    core_cycles($urandom_range(1, 10));
    #($urandom_range(1, 700));
    rst_n = 1'b1;
    @(posedge clk_core);
    rd_en   <= 1'b1;
    rd_slot <= 13'($urandom_range(0, RING_SLOTS - 1));
    @(posedge clk_core);
    idle();
  endtask

  initial begin
    // power-on: requests unknown until the core reset
    core_cycles(4);
    @(posedge clk_core);
    idle();
    core_cycles(4);
    #100;
    rst_n = 1'b1;
    core_cycles(2);
    powered = 1'b1;

    // fill the ring so that every read has a defined word
    for (int i = 0; i < RING_SLOTS; i++) begin
      @(posedge clk_core);
      wr_en   <= 1'b1;
      wr_slot <= 13'(i);
      wr_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    @(posedge clk_core);
    idle();

    for (int round = 0; round < ROUNDS; round++) begin
      case ($urandom_range(0, 4))
        0: capture($urandom_range(10, 300));
        1: replay(JOB_LEN);
        2: replay($urandom_range(1, 600));
        3: scatter($urandom_range(50, 2000));
        default: core_reset();
      endcase
    end

    // shift mode with every clock port low and no memory enabled
    @(posedge clk_core);
    idle();
    core_cycles(2);
    @(negedge clk_core);
    core_run = 1'b0;
    #1500;
    scan_mode = 1'b1;
    #1500;
    scan_run = 1'b1;
    repeat (100) begin
      @(posedge clk_scan);
    end
    @(negedge clk_scan);
    scan_run = 1'b0;
    #1500;
    scan_mode = 1'b0;
    #1500;
    core_run = 1'b1;
    core_reset();
    scatter(500);
    replay(JOB_LEN);
    core_cycles(4);

    for (int m = 0; m < MACROS; m++) begin
      case (m)
        0:  g_check[0].compare_contents();
        1:  g_check[1].compare_contents();
        2:  g_check[2].compare_contents();
        3:  g_check[3].compare_contents();
        4:  g_check[4].compare_contents();
        5:  g_check[5].compare_contents();
        6:  g_check[6].compare_contents();
        7:  g_check[7].compare_contents();
        8:  g_check[8].compare_contents();
        9:  g_check[9].compare_contents();
        10: g_check[10].compare_contents();
        11: g_check[11].compare_contents();
        12: g_check[12].compare_contents();
        13: g_check[13].compare_contents();
        14: g_check[14].compare_contents();
        15: g_check[15].compare_contents();
        16: g_check[16].compare_contents();
        default: g_check[17].compare_contents();
      endcase
    end

    $display("ring edges %0d, memory edges %0d (%0d ungated)", ring_edges, macro_edges,
             ring_edges * MACROS);
    $display("reads checked against the model %0d, reads that open the branch %0d", model_checks,
             first_reads);
    $display("shift edges %0d, memory clocks missed in shift %0d", shift_edges, shift_misses);
    if (model_checks < 100_000 || first_reads < 50) begin
      fail("too few reads");
    end
    if (macro_edges * 4 > ring_edges * MACROS) begin
      fail("the memories were hardly gated");
    end
    if (shift_edges < 100 || shift_misses != 0) begin
      fail("a memory missed a shift clock");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

// ===========================================================================
// Release 1.1 ring, every memory on the ring branch clock
// ===========================================================================

module pwe_ring_release11
  import pwe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              wr_en,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [127:0]      wr_data,

  // read data valid two cycles after rd_en
  input  logic              rd_en,
  input  logic [SLOT_W-1:0] rd_slot,
  output logic [127:0]      rd_data
);

  localparam int MACROS  = RING_SLOTS / 256;
  localparam int INDEX_W = SLOT_W - 8;

  // -------------------------------------------------------------------------
  // Macro selection
  // -------------------------------------------------------------------------

  logic [INDEX_W-1:0] wr_macro;
  logic [INDEX_W-1:0] rd_macro;
  logic [7:0]         address;
  logic [MACROS-1:0]  read_select;

  assign wr_macro = wr_slot[SLOT_W-1:8];
  assign rd_macro = rd_slot[SLOT_W-1:8];
  assign address  = wr_en ? wr_slot[7:0] : rd_slot[7:0];

  for (genvar m = 0; m < MACROS; m++) begin : g_select
    assign read_select[m] = rd_macro == INDEX_W'(m);
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  logic [MACROS-1:0][127:0] macro_rdata;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_en & (wr_macro == INDEX_W'(m));
    assign read_hit  = rd_en & read_select[m];

    pwe_sram_sp #(
      .WORDS (256),
      .BITS  (128)
    ) u_sram (
      .clk       (clk),
      .scan_mode (1'b0),
      .ce        (write_hit | read_hit),
      .we        (write_hit),
      .addr      (address),
      .wdata     (wr_data),
      .rdata     (macro_rdata[m])
    );
  end

  // -------------------------------------------------------------------------
  // Registered read mux
  // -------------------------------------------------------------------------

  logic              read_pending;
  logic [MACROS-1:0] read_select_q;
  logic [127:0]      read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      read_select_q <= '0;
    end else begin
      read_pending <= rd_en;
      if (rd_en) begin
        read_select_q <= read_select;
      end
    end
  end

  // one-hot select keeps the decode out of the macro output path
  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_word = read_word | (macro_rdata[m] & {128{read_select_q[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= read_word;
    end
  end

endmodule
