// ===========================================================================
// pwe_regs_gating_tb.sv : gated register banks against release 1.1
// ===========================================================================

`timescale 1ps / 1ps

module pwe_regs_gating_tb;
  import pwe_pkg::*;

  localparam time CORE_HALF = 355;
  localparam time SCAN_HALF = 5000;
  localparam int  CYCLES    = 1_000_000;

  // -------------------------------------------------------------------------
  // Clocks, resets and clock controller
  // -------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_scan   = 1'b0;
  logic scan_mode  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic core_run   = 1'b1;
  logic scan_run   = 1'b0;

  always #CORE_HALF clk_core = core_run && !clk_core;
  always #SCAN_HALF clk_scan = scan_run && !clk_scan;

  logic       clk_aon;
  logic       clk_cfg;
  logic       rst_cfg_sync_n;
  logic       rst_config_sync_n;
  logic       core_isolate;
  logic       cfg_phase;
  logic [6:0] event_strobe = '0;
  logic [6:0] event_level;

  pwe_clkctl u_clkctl (
    .clk_core          (clk_core),
    .clk_rx            (1'b0),
    .clk_dmd           (1'b0),
    .clk_scan          (clk_scan),
    .scan_mode         (scan_mode),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_rx_n          (1'b1),
    .rst_dmd_n         (1'b1),
    .ring_wake         (1'b0),
    .replay_wake       (1'b0),
    .replay_active     (1'b0),
    .event_strobe      (event_strobe),
    .event_level       (event_level),
    .clk_aon           (clk_aon),
    .clk_ring          (),
    .clk_replay        (),
    .clk_cfg           (clk_cfg),
    .clk_rx_tree       (),
    .clk_dmd_tree      (),
    .rst_core_sync_n   (),
    .rst_cfg_sync_n    (rst_cfg_sync_n),
    .rst_config_sync_n (rst_config_sync_n),
    .rst_rx_sync_n     (),
    .rst_dmd_sync_n    (),
    .core_isolate      (core_isolate),
    .core_ready        (),
    .cfg_isolate       (),
    .cfg_phase         (cfg_phase)
  );

  // -------------------------------------------------------------------------
  // Core side
  // -------------------------------------------------------------------------

  logic               st_armed   = 1'b0;
  logic               st_replay  = 1'b0;
  logic               st_handoff = 1'b0;
  logic signed [15:0] res_delay  = '0;
  logic signed [15:0] res_shift  = '0;
  logic signed [31:0] res_dinc   = '0;
  logic [15:0]        res_count  = '0;
  int                 event_rate = 2;

  // core registers, so every value changes on a clk_core edge
  always_ff @(posedge clk_aon) begin
    event_strobe <= '0;
    if ($urandom_range(0, 999) < event_rate) begin
      event_strobe <= ($urandom_range(0, 3) == 0) ? 7'($urandom_range(1, 127)) : 7'(1 << $urandom_range(0, 6));
    end
    if ($urandom_range(0, 299) == 0) begin
      st_armed <= !st_armed;
    end
    if ($urandom_range(0, 399) == 0) begin
      st_replay <= !st_replay;
    end
    if ($urandom_range(0, 499) == 0) begin
      st_handoff <= !st_handoff;
    end
    if ($urandom_range(0, 699) == 0) begin
      res_delay <= 16'($urandom);
      res_shift <= 16'($urandom);
      res_dinc  <= $urandom;
      res_count <= res_count + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Both register blocks on one port
  // -------------------------------------------------------------------------

  logic [11:0] axi_awaddr  = '0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_bready  = 1'b0;
  logic [11:0] axi_araddr  = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_rready  = 1'b0;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        cmd_arm;
    logic        irq;
    pwe_config_t cfg;
  } outputs_t;

  outputs_t gated;
  outputs_t reference;

  pwe_regs u_gated (
    .clk          (clk_cfg),
    .rst_n        (rst_cfg_sync_n),
    .rst_config_n (rst_config_sync_n),
    .scan_mode    (scan_mode),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (gated.awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (gated.wready),
    .axi_bresp    (gated.bresp),
    .axi_bvalid   (gated.bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (gated.arready),
    .axi_rdata    (gated.rdata),
    .axi_rresp    (gated.rresp),
    .axi_rvalid   (gated.rvalid),
    .axi_rready   (axi_rready),
    .cfg          (gated.cfg),
    .cmd_arm      (gated.cmd_arm),
    .core_isolate (core_isolate),
    .st_armed     (st_armed),
    .st_replay    (st_replay),
    .st_handoff   (st_handoff),
    .event_level  (event_level),
    .res_delay    (res_delay),
    .res_shift    (res_shift),
    .res_dinc     (res_dinc),
    .res_count    (res_count),
    .irq          (gated.irq)
  );

  pwe_regs_release11 u_reference (
    .clk          (clk_cfg),
    .rst_n        (rst_cfg_sync_n),
    .rst_config_n (rst_config_sync_n),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (reference.awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (reference.wready),
    .axi_bresp    (reference.bresp),
    .axi_bvalid   (reference.bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (reference.arready),
    .axi_rdata    (reference.rdata),
    .axi_rresp    (reference.rresp),
    .axi_rvalid   (reference.rvalid),
    .axi_rready   (axi_rready),
    .cfg          (reference.cfg),
    .cmd_arm      (reference.cmd_arm),
    .core_isolate (core_isolate),
    .st_armed     (st_armed),
    .st_replay    (st_replay),
    .st_handoff   (st_handoff),
    .event_level  (event_level),
    .res_delay    (res_delay),
    .res_shift    (res_shift),
    .res_dinc     (res_dinc),
    .res_count    (res_count),
    .irq          (reference.irq)
  );

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  int  errors = 0;
  int  compares = 0;
  bit  powered = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  task automatic compare();
    compares++;
    if (gated !== reference) begin
      fail($sformatf("outputs differ, gated %h, release 1.1 %h", gated, reference));
    end
    if (powered && $isunknown({gated.awready, gated.wready, gated.bvalid, gated.arready,
                               gated.rvalid, gated.cmd_arm, gated.irq})) begin
      fail("control output unknown after reset");
    end
    if (powered && rst_cfg_sync_n && $isunknown({u_gated.clk_port, u_gated.clk_event, u_gated.clk_config})) begin
      fail("bank clock unknown after reset");
    end
  endtask

  always @(clk_core or clk_scan or rst_cfg_n or rst_core_n) begin
    #2;
    compare();
  end

  // -------------------------------------------------------------------------
  // Coverage of the cases that the gates could break
  // -------------------------------------------------------------------------

  int cfg_edges;
  int port_edges;
  int event_edges;
  int config_edges;
  int writes;
  int reads;
  int same_cycle;
  int isolated_arms;
  int clears_with_event;
  int irq_enable_writes;
  int first_after_port_reset;
  int first_after_isolation;
  int split_writes;
  int longest_b_stall;
  int longest_r_stall;
  int b_stall;
  int r_stall;
  int since_port_reset  = 99;
  int since_isolation   = 99;
  int core_resets;
  int config_resets;
  int shift_edges;
  int short_pulses;
  int shift_port_edges;
  int shift_event_edges;
  int shift_config_edges;

  always @(posedge u_gated.clk_port) begin
    port_edges++;
  end

  always @(posedge u_gated.clk_event) begin
    event_edges++;
  end

  always @(posedge u_gated.clk_config) begin
    config_edges++;
  end

  always @(posedge clk_cfg) begin
    cfg_edges++;
    if (scan_mode) begin
      shift_edges++;
    end
    if (rst_cfg_sync_n && u_reference.write_accept) begin
      writes++;
      if (u_reference.write_index == 10'h001 && core_isolate) begin
        isolated_arms++;
      end
      if (u_reference.write_index == 10'h004 && u_reference.write_do) begin
        irq_enable_writes++;
      end
      if (|(u_reference.event_clear & u_reference.events_seen)) begin
        clears_with_event++;
      end
      if (u_reference.read_accept) begin
        same_cycle++;
      end
    end
    if (rst_cfg_sync_n && u_reference.read_accept) begin
      reads++;
    end
    if ((u_reference.write_accept || u_reference.read_accept) && since_port_reset <= 3) begin
      first_after_port_reset++;
    end
    if ((u_reference.write_accept || u_reference.read_accept) && since_isolation <= 1) begin
      first_after_isolation++;
    end
    since_port_reset = rst_cfg_sync_n ? since_port_reset + 1 : 0;
    since_isolation  = core_isolate ? 0 : since_isolation + 1;
    b_stall = (reference.bvalid && !axi_bready) ? b_stall + 1 : 0;
    r_stall = (reference.rvalid && !axi_rready) ? r_stall + 1 : 0;
    longest_b_stall = (b_stall > longest_b_stall) ? b_stall : longest_b_stall;
    longest_r_stall = (r_stall > longest_r_stall) ? r_stall : longest_r_stall;
  end

  // shift clocks every bank on every edge
  always @(posedge clk_cfg) begin
    if (scan_mode) begin
      #1;
      shift_port_edges   += u_gated.clk_port;
      shift_event_edges  += u_gated.clk_event;
      shift_config_edges += u_gated.clk_config;
    end
  end

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  // traffic comes in phases: busy, sparse and idle
  int  write_rate   = 30;
  int  read_rate    = 30;
  int  stall_rate   = 20;
  bit  aw_pending   = 1'b0;
  bit  w_pending    = 1'b0;
  bit  ar_pending   = 1'b0;
  int  b_hold       = 0;
  int  r_hold       = 0;

  function automatic logic [11:0] pick_address();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 10) begin
      return 12'h004;
    end else if (pick < 24) begin
      return 12'h00C;
    end else if (pick < 34) begin
      return 12'h010;
    end else if (pick < 40) begin
      return 12'h008;
    end else if (pick < 46) begin
      return 12'h060 + 12'(4 * $urandom_range(0, 2));
    end else if (pick < 50) begin
      return 12'($urandom_range(0, 4095));
    end
    return 12'(4 * $urandom_range(0, 20));
  endfunction

  function automatic logic [31:0] pick_data(input logic [11:0] address);
    if (address == 12'h004) begin
      return ($urandom_range(0, 1) == 0) ? 32'h1 : $urandom;
    end
    if (address == 12'h00C || address == 12'h010) begin
      return 32'($urandom_range(0, 127));
    end
    return $urandom;
  endfunction

  task automatic drive_master();
    bit aw_done;
    bit w_done;
    bit ar_done;

    // handshakes of this edge, from the values before it
    aw_done = axi_awvalid && reference.awready;
    w_done  = axi_wvalid && reference.wready;
    ar_done = axi_arvalid && reference.arready;
    if (aw_done != w_done) begin
      fail("write address and data accepted apart");
    end

    #($urandom_range(0, 3) == 0 ? $urandom_range(1380, 1410) : $urandom_range(5, 1300));
    if (!rst_cfg_n) begin
      return;
    end

    if (aw_done) begin
      aw_pending = 1'b0;
    end
    if (w_done) begin
      w_pending = 1'b0;
    end
    if (ar_done) begin
      ar_pending = 1'b0;
    end

    // the bus is free to change while its valid is low
    if (!aw_pending) begin
      axi_awaddr = ($urandom_range(0, 15) == 0) ? 'x : 12'($urandom);
      if ($urandom_range(0, 99) < write_rate) begin
        aw_pending = 1'b1;
        axi_awaddr = pick_address();
        if (w_pending) begin
          split_writes++;
        end
      end
    end
    if (!w_pending) begin
      axi_wdata = ($urandom_range(0, 15) == 0) ? 'x : $urandom;
      axi_wstrb = 4'($urandom);
      if ($urandom_range(0, 99) < write_rate) begin
        w_pending = 1'b1;
        axi_wdata = pick_data(axi_awaddr);
        axi_wstrb = ($urandom_range(0, 2) == 0) ? 4'($urandom) : 4'hF;
        if (aw_pending && !aw_done && axi_awvalid) begin
          split_writes++;
        end
      end
    end
    if (!ar_pending) begin
      axi_araddr = ($urandom_range(0, 15) == 0) ? 'x : 12'($urandom);
      if ($urandom_range(0, 99) < read_rate) begin
        ar_pending = 1'b1;
        axi_araddr = pick_address();
      end
    end
    axi_awvalid = aw_pending;
    axi_wvalid  = w_pending;
    axi_arvalid = ar_pending;

    // response stalls, some of them long
    if (b_hold > 0) begin
      b_hold--;
      axi_bready = 1'b0;
    end else if ($urandom_range(0, 99) < stall_rate) begin
      b_hold     = ($urandom_range(0, 7) == 0) ? $urandom_range(20, 80) : $urandom_range(0, 3);
      axi_bready = 1'b0;
    end else begin
      axi_bready = 1'b1;
    end
    if (r_hold > 0) begin
      r_hold--;
      axi_rready = 1'b0;
    end else if ($urandom_range(0, 99) < stall_rate) begin
      r_hold     = ($urandom_range(0, 7) == 0) ? $urandom_range(20, 80) : $urandom_range(0, 3);
      axi_rready = 1'b0;
    end else begin
      axi_rready = 1'b1;
    end
  endtask

  always @(posedge clk_cfg) begin
    if (rst_cfg_n) begin
      drive_master();
    end
  end

  // the master is reset by the same input
  always @(negedge rst_cfg_n) begin
    aw_pending  = 1'b0;
    w_pending   = 1'b0;
    ar_pending  = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  // a reset input changes between two clk_core edges
  task automatic pulse_reset(input bit core, input bit config_port, input int shortest = 4,
                             input int longest = 40);
    #($urandom_range(1, 700));
    if (core) begin
      rst_core_n = 1'b0;
      core_resets++;
    end
    if (config_port) begin
      rst_cfg_n = 1'b0;
      config_resets++;
    end
    core_cycles($urandom_range(shortest, longest));
    #($urandom_range(1, 700));
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
  endtask

  task automatic traffic_phase();
    case ($urandom_range(0, 3))
      0: begin
        write_rate = 60;
        read_rate  = 60;
        stall_rate = 10;
      end
      1: begin
        write_rate = 3;
        read_rate  = 3;
        stall_rate = 30;
      end
      2: begin
        write_rate = 0;
        read_rate  = 0;
        stall_rate = 20;
      end
      default: begin
        write_rate = 20;
        read_rate  = 20;
        stall_rate = 60;
      end
    endcase
    event_rate = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 20);
  endtask

  initial begin
    int cycles;
    int choice;

    // power-on with both resets held and requests waiting
    core_cycles(10);
    pulse_reset(1'b0, 1'b0);
    core_cycles(30);
    powered = 1'b1;

    cycles = 0;
    while (cycles < CYCLES) begin
      int length;
      length = $urandom_range(200, 3000);
      traffic_phase();
      core_cycles(length);
      cycles += length;
      choice = $urandom_range(0, 9);
      if (choice < 3) begin
        pulse_reset(1'b1, 1'b0);
      end else if (choice < 6) begin
        pulse_reset(1'b0, 1'b1);
      end else if (choice < 7) begin
        pulse_reset(1'b1, 1'b1);
      end
    end

    // Configuration reset pulses below the minimum may take effect in part,
    // which both blocks must still do alike.
    repeat (200) begin
      traffic_phase();
      event_rate = 20;
      core_cycles($urandom_range(20, 200));
      pulse_reset(1'b0, 1'b1, 0, 3);
      short_pulses++;
    end

    // shift mode with every clock port low, then every reset
    write_rate = 30;
    read_rate  = 30;
    @(negedge clk_core);
    core_run = 1'b0;
    #1500;
    scan_mode = 1'b1;
    #1500;
    scan_run = 1'b1;
    repeat (300) begin
      @(posedge clk_scan);
    end
    @(negedge clk_scan);
    scan_run = 1'b0;
    #1500;
    scan_mode = 1'b0;
    #1500;
    core_run = 1'b1;
    pulse_reset(1'b1, 1'b1);
    core_cycles(20_000);

    $display("clk_cfg edges %0d: port bank %0d, event bank %0d, configuration bank %0d", cfg_edges,
             port_edges, event_edges, config_edges);
    $display("writes %0d, reads %0d, both in one cycle %0d, split address and data %0d", writes, reads,
             same_cycle, split_writes);
    $display("CTRL in isolation %0d, EVENT clear meeting an event %0d, IRQ_EN writes %0d",
             isolated_arms, clears_with_event, irq_enable_writes);
    $display("first cycle after port reset %0d, after core isolation %0d", first_after_port_reset,
             first_after_isolation);
    $display("longest B stall %0d, R stall %0d, core resets %0d, configuration resets %0d",
             longest_b_stall, longest_r_stall, core_resets, config_resets);
    $display("configuration reset pulses below the minimum %0d", short_pulses);
    $display("shift edges %0d: port %0d, event %0d, configuration %0d", shift_edges, shift_port_edges,
             shift_event_edges, shift_config_edges);
    $display("comparisons %0d, errors %0d", compares, errors);

    // a pass needs the gates to have closed and every case to have occurred
    if (port_edges >= cfg_edges || event_edges * 4 >= cfg_edges || config_edges * 4 >= cfg_edges) begin
      fail("a bank was hardly gated");
    end
    if (writes < 1000 || reads < 1000 || same_cycle == 0 || split_writes == 0 || isolated_arms == 0 ||
        clears_with_event == 0 || irq_enable_writes == 0 || first_after_port_reset == 0 ||
        first_after_isolation == 0 || longest_b_stall < 20 || longest_r_stall < 20 ||
        core_resets < 5 || config_resets < 5) begin
      fail("a case was not reached");
    end
    if (shift_edges < 300 || shift_port_edges != shift_edges || shift_event_edges != shift_edges ||
        shift_config_edges != shift_edges) begin
      fail("a bank missed a shift clock");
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
// Release 1.1 register block, clocked on every clk_cfg edge
// ===========================================================================

module pwe_regs_release11
  import pwe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_config_n,

  // AXI4-Lite slave
  input  logic [11:0]        axi_awaddr,
  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  output logic [1:0]         axi_bresp,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  input  logic [11:0]        axi_araddr,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,
  output logic               axi_rvalid,
  input  logic               axi_rready,

  // configuration and command
  output pwe_config_t        cfg,
  output logic               cmd_arm,

  // core state, sampled on clk_cfg
  input  logic               core_isolate,
  input  logic               st_armed,
  input  logic               st_replay,
  input  logic               st_handoff,
  input  logic [6:0]         event_level,
  input  logic signed [15:0] res_delay,
  input  logic signed [15:0] res_shift,
  input  logic signed [31:0] res_dinc,
  input  logic [15:0]        res_count,

  output logic               irq
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h5057_0100;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam logic [9:0] A_ID        = 10'h000;
  localparam logic [9:0] A_CTRL      = 10'h001;
  localparam logic [9:0] A_STATUS    = 10'h002;
  localparam logic [9:0] A_EVENT     = 10'h003;
  localparam logic [9:0] A_IRQ_EN    = 10'h004;
  localparam logic [9:0] A_CELL      = 10'h005;
  localparam logic [9:0] A_NCO_INC   = 10'h006;
  localparam logic [9:0] A_FILTER    = 10'h007;
  localparam logic [9:0] A_GUARD     = 10'h008;
  localparam logic [9:0] A_WIN0      = 10'h009;
  localparam logic [9:0] A_REFMAP0   = 10'h00D;
  localparam logic [9:0] A_SEED0     = 10'h011;
  localparam logic [9:0] A_RES_DELAY = 10'h018;
  localparam logic [9:0] A_RES_FREQ  = 10'h019;
  localparam logic [9:0] A_RES_COUNT = 10'h01A;

  // address decode, one word index per register
  function automatic logic mapped(input logic [11:0] address);
    logic [9:0] index;
    index = address[11:2];
    return (address[1:0] == 2'b00) && ((index <= A_SEED0 + 10'd3) ||
                                       (index >= A_RES_DELAY && index <= A_RES_COUNT));
  endfunction

  // byte strobe merge
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Core isolation
  // -------------------------------------------------------------------------

  // The isolation rises one clk_core cycle before the core reset asserts
  // and falls one cycle after its release, so these masks keep every core
  // signal that the reset changes away from the clk_cfg flip-flops.
  logic               armed_seen;
  logic               replay_seen;
  logic               handoff_seen;
  logic [6:0]         events_seen;
  logic signed [15:0] delay_seen;
  logic signed [15:0] shift_seen;
  logic signed [31:0] dinc_seen;
  logic [15:0]        count_seen;

  assign armed_seen   = st_armed & !core_isolate;
  assign replay_seen  = st_replay & !core_isolate;
  assign handoff_seen = st_handoff & !core_isolate;
  assign events_seen  = event_level & {7{!core_isolate}};
  assign delay_seen   = core_isolate ? 16'sd0 : res_delay;
  assign shift_seen   = core_isolate ? 16'sd0 : res_shift;
  assign dinc_seen    = core_isolate ? 32'sd0 : res_dinc;
  assign count_seen   = core_isolate ? 16'd0 : res_count;

  // The port opens one cycle after reset so that the first decoded write
  // already sees the core isolation.
  logic port_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Handshakes
  // -------------------------------------------------------------------------

  logic write_ready;
  logic read_ready;
  logic write_accept;
  logic read_accept;

  assign axi_awready  = write_ready;
  assign axi_wready   = write_ready;
  assign axi_arready  = read_ready;
  assign write_accept = write_ready && axi_awvalid && axi_wvalid;
  assign read_accept  = read_ready && axi_arvalid;

  // ready is raised for one cycle once both channels are valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= port_open && !write_ready && axi_awvalid && axi_wvalid &&
                     (!axi_bvalid || axi_bready);
      read_ready  <= port_open && !read_ready && axi_arvalid &&
                     (!axi_rvalid || axi_rready);
    end
  end

  // The request is registered in the cycle before ready, which leaves the
  // whole handshake cycle for decoding. The master holds it stable until
  // the handshake.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
      read_address  <= '0;
    end else begin
      if (!write_ready) begin
        write_address <= axi_awaddr;
        write_data    <= axi_wdata;
        write_strobe  <= axi_wstrb;
      end
      if (!read_ready) begin
        read_address <= axi_araddr;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Write decode
  // -------------------------------------------------------------------------

  logic [9:0] write_index;
  logic       write_mapped;
  logic       write_error;
  logic       write_do;

  assign write_index  = write_address[11:2];
  assign write_mapped = mapped(write_address);
  assign write_error  = !write_mapped || (write_index == A_CTRL && core_isolate);
  assign write_do     = write_accept && !write_error;

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------

  logic [6:0]       irq_en_q;
  logic [9:0]       n_id_q;
  logic [31:0]      nco_inc_q;
  logic [2:0]       mu_q;
  logic [3:0]       prod_shift_q;
  logic [3:0]       ho_shift_q;
  logic [8:0]       guard_q;
  logic [3:0][12:0] win_q;
  logic [3:0][6:0]  refmap_q;
  logic [3:0][30:0] seed_q;
  logic [6:0]       event_q;

  // register contents as read, also the base of a strobed write
  function automatic logic [31:0] register_value(input logic [9:0] index);
    logic [31:0] value;
    value = '0;
    case (index)
      A_ID:        value = ID_VALUE;
      A_STATUS:    value = {28'd0, core_isolate, handoff_seen, replay_seen, armed_seen};
      A_EVENT:     value = {25'd0, event_q};
      A_IRQ_EN:    value = {25'd0, irq_en_q};
      A_CELL:      value = {22'd0, n_id_q};
      A_NCO_INC:   value = nco_inc_q;
      A_FILTER:    value = {12'd0, ho_shift_q, 4'd0, prod_shift_q, 5'd0, mu_q};
      A_GUARD:     value = {23'd0, guard_q};
      A_RES_DELAY: value = {shift_seen, delay_seen};
      A_RES_FREQ:  value = dinc_seen;
      A_RES_COUNT: value = {16'd0, count_seen};
      default: begin
        for (int s = 0; s < 4; s++) begin
          if (index == A_WIN0 + 10'(s)) begin
            value = {19'd0, win_q[s]};
          end
          if (index == A_REFMAP0 + 10'(s)) begin
            value = {25'd0, refmap_q[s]};
          end
          if (index == A_SEED0 + 10'(s)) begin
            value = {1'b0, seed_q[s]};
          end
        end
      end
    endcase
    return value;
  endfunction

  logic [31:0] write_value;

  always_comb begin
    write_value = merge(register_value(write_index), write_data, write_strobe);
  end

  // The configuration registers take their reset from the clk_core side,
  // after the core has stopped taking arm commands, so that no copy of them
  // is taken while they change.
  always_ff @(posedge clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      irq_en_q     <= '0;
      n_id_q       <= '0;
      nco_inc_q    <= '0;
      mu_q         <= 3'd3;
      prod_shift_q <= 4'd2;
      ho_shift_q   <= 4'd0;
      guard_q      <= 9'd36;
      win_q[0]     <= 13'd108;
      win_q[1]     <= 13'd1204;
      win_q[2]     <= 13'd2300;
      win_q[3]     <= 13'd3396;
      refmap_q[0]  <= 7'h01;
      refmap_q[1]  <= 7'h03;
      refmap_q[2]  <= 7'h02;
      refmap_q[3]  <= 7'h03;
      seed_q       <= '0;
    end else if (write_do) begin
      if (write_index == A_IRQ_EN) begin
        irq_en_q <= write_value[6:0];
      end
      if (write_index == A_CELL) begin
        n_id_q <= write_value[9:0];
      end
      if (write_index == A_NCO_INC) begin
        nco_inc_q <= write_value;
      end
      if (write_index == A_FILTER) begin
        mu_q         <= write_value[2:0];
        prod_shift_q <= write_value[11:8];
        ho_shift_q   <= write_value[19:16];
      end
      if (write_index == A_GUARD) begin
        guard_q <= write_value[8:0];
      end
      for (int s = 0; s < 4; s++) begin
        if (write_index == A_WIN0 + 10'(s)) begin
          win_q[s] <= write_value[12:0];
        end
        if (write_index == A_REFMAP0 + 10'(s)) begin
          refmap_q[s] <= write_value[6:0];
        end
        if (write_index == A_SEED0 + 10'(s)) begin
          seed_q[s] <= write_value[30:0];
        end
      end
    end
  end

  assign cfg.n_id       = n_id_q;
  assign cfg.nco_inc    = nco_inc_q;
  assign cfg.mu         = mu_q;
  assign cfg.prod_shift = prod_shift_q;
  assign cfg.ho_shift   = ho_shift_q;
  assign cfg.guard      = guard_q;
  assign cfg.win        = win_q;
  assign cfg.refmap     = refmap_q;
  assign cfg.seed       = seed_q;

  // -------------------------------------------------------------------------
  // Arm command
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_arm <= 1'b0;
    end else begin
      cmd_arm <= write_do && write_index == A_CTRL && write_strobe[0] && write_data[0];
    end
  end

  // -------------------------------------------------------------------------
  // Events and interrupt
  // -------------------------------------------------------------------------

  logic [6:0] event_clear;
  logic [6:0] event_next;
  logic [6:0] irq_en_next;

  assign event_clear = (write_do && write_index == A_EVENT) ?
                       (write_data[6:0] & {7{write_strobe[0]}}) : 7'd0;

  // a core event in the clearing cycle wins
  assign event_next = (event_q & ~event_clear) | events_seen;

  assign irq_en_next = (write_do && write_index == A_IRQ_EN) ?
                       write_value[6:0] : irq_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
      irq     <= 1'b0;
    end else begin
      event_q <= event_next;
      irq     <= |(event_next & irq_en_next);
    end
  end

  // -------------------------------------------------------------------------
  // Write response
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= OKAY;
    end else if (write_accept) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= write_error ? SLVERR : OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Read
  // -------------------------------------------------------------------------

  logic [9:0]  read_index;
  logic        read_mapped;

  logic [31:0] read_value;

  assign read_index  = read_address[11:2];
  assign read_mapped = mapped(read_address);

  always_comb begin
    read_value = register_value(read_index);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= OKAY;
      axi_rdata  <= '0;
    end else if (read_accept) begin
      axi_rvalid <= 1'b1;
      axi_rresp  <= read_mapped ? OKAY : SLVERR;
      axi_rdata  <= read_mapped ? read_value : 32'd0;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
