// ===========================================================================
// pwe_tb.sv : self-checking top-level testbench of pwe
// ===========================================================================

module pwe_tb;

  // =========================================================================
  // Register map, events and formats
  // =========================================================================

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_EVENT     = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN    = 12'h010;
  localparam logic [11:0] REG_CELL      = 12'h014;
  localparam logic [11:0] REG_NCO_INC   = 12'h018;
  localparam logic [11:0] REG_FILTER    = 12'h01C;
  localparam logic [11:0] REG_GUARD     = 12'h020;
  localparam logic [11:0] REG_WIN0      = 12'h024;
  localparam logic [11:0] REG_WIN1      = 12'h028;
  localparam logic [11:0] REG_WIN2      = 12'h02C;
  localparam logic [11:0] REG_WIN3      = 12'h030;
  localparam logic [11:0] REG_REFMAP0   = 12'h034;
  localparam logic [11:0] REG_SEED0     = 12'h044;
  localparam logic [11:0] REG_RES_DELAY = 12'h060;
  localparam logic [11:0] REG_RES_FREQ  = 12'h064;
  localparam logic [11:0] REG_RES_COUNT = 12'h068;

  localparam logic [31:0] ID_VALUE      = 32'h5057_0100;

  localparam logic [31:0] EV_DONE       = 32'h01;
  localparam logic [31:0] EV_ARM_BUSY   = 32'h02;
  localparam logic [31:0] EV_EARLY_LAST = 32'h04;
  localparam logic [31:0] EV_RX_RESET   = 32'h08;
  localparam logic [31:0] EV_BAD_CONFIG = 32'h10;
  localparam logic [31:0] EV_SATURATED  = 32'h20;
  localparam logic [31:0] EV_CAPTURED   = 32'h40;
  localparam logic [31:0] EV_ALL        = 32'h7F;

  localparam logic [31:0] ST_ARMED      = 32'h1;
  localparam logic [31:0] ST_REPLAY     = 32'h2;
  localparam logic [31:0] ST_HANDOFF    = 32'h4;
  localparam logic [31:0] ST_CORE_RESET = 32'h8;

  localparam logic [1:0]  OKAY          = 2'd0;
  localparam logic [1:0]  SLVERR        = 2'd2;

  localparam int          BURST         = 4608;
  localparam int          WORDS         = 613;
  localparam int          CONFIG_REGS   = 16;

  // The first message after a core reset carries occasion number 0.
  localparam logic [15:0] FIRST_OCCASION = 16'd1;

  // read-write registers: IRQ_EN, then CELL to SEED3
  localparam int RW_REGS = 17;

  function automatic logic [11:0] rw_addr(int index);
    return (index == 0) ? REG_IRQ_EN : 12'(REG_CELL + 4 * (index - 1));
  endfunction

  function automatic logic [31:0] rw_mask(int index);
    case (index)
      0:                 return 32'h0000_007F;
      1:                 return 32'h0000_03FF;
      2:                 return 32'hFFFF_FFFF;
      3:                 return 32'h000F_0F07;
      4:                 return 32'h0000_01FF;
      5, 6, 7, 8:        return 32'h0000_1FFF;
      9, 10, 11, 12:     return 32'h0000_007F;
      default:           return 32'h7FFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] rw_reset(int index);
    case (index)
      3:       return 32'h0000_0203;
      4:       return 32'd36;
      5:       return 32'd108;
      6:       return 32'd1204;
      7:       return 32'd2300;
      8:       return 32'd3396;
      9:       return 32'h01;
      10:      return 32'h03;
      11:      return 32'h02;
      12:      return 32'h03;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  // =========================================================================
  // Clocks, resets and the design
  // =========================================================================

  string test           = "workload";
  real   core_period    = 0.70922;
  real   dmd_period     = 1.01725;
  real   rx_period      = 32.55208;
  int    rx_ps          = 0;
  int    core_reset_lag = 0;

  // window and results of the read pointer skew of pwe_tb_skew
  bit    skew_window     = 1'b0;
  int    skew_injections = 0;
  int    skew_held       = 0;

  logic clk_core  = 1'b0;
  logic clk_dmd   = 1'b0;
  logic clk_rx    = 1'b0;
  bit   core_run  = 1'b1;
  bit   dmd_run   = 1'b1;
  bit   rx_run    = 1'b1;
  logic clk_scan  = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  logic rst_core_n = 1'b1;
  logic rst_cfg_n  = 1'b1;
  logic rst_rx_n   = 1'b1;
  logic rst_dmd_n  = 1'b1;

  logic [127:0] rx_data  = '0;
  logic         rx_valid = 1'b0;
  logic         rx_last  = 1'b0;

  wire  [127:0] ho_data;
  wire          ho_valid;
  wire          ho_first;
  wire          ho_last;
  wire          ho_ready;

  logic [11:0]  axi_awaddr  = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_wvalid  = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready  = 1'b1;
  logic [11:0]  axi_araddr  = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready  = 1'b1;
  wire          cfg_irq;
  wire          cfg_phase;

  pwe dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .clk_rx      (clk_rx),
    .rst_rx_n    (rst_rx_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_last     (rx_last),
    .clk_dmd     (clk_dmd),
    .rst_dmd_n   (rst_dmd_n),
    .ho_data     (ho_data),
    .ho_valid    (ho_valid),
    .ho_first    (ho_first),
    .ho_last     (ho_last),
    .ho_ready    (ho_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .cfg_irq     (cfg_irq),
    .cfg_phase   (cfg_phase),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  pwe_tb_link u_link (
    .clk_dmd   (clk_dmd),
    .rst_dmd_n (rst_dmd_n),
    .ho_data   (ho_data),
    .ho_valid  (ho_valid),
    .ho_first  (ho_first),
    .ho_last   (ho_last),
    .ho_ready  (ho_ready)
  );

  // =========================================================================
  // Scoreboard
  // =========================================================================

  int failures = 0;
  int prints   = 0;

  function automatic void fail(string text);
    failures++;
    if (prints < 40)
      $display("FAIL %0.3f ns: %s", $realtime, text);
    prints++;
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    int total;
    total = failures + u_link.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures, %0d of them on the link", total, u_link.errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string text);
    fail(text);
    finish_run();
  endtask

  // =========================================================================
  // clk_cfg monitor
  // =========================================================================

  // Outputs are sampled on the falling clk_core edge, so each sample holds
  // what the design presents at the next rising edge.
  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        arready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic        irq;
  } cfg_outputs_t;

  cfg_outputs_t s;
  cfg_outputs_t middle;
  bit           middle_valid = 1'b0;

  bit          phase_q      = 1'b0;
  logic        phase_prev   = 1'b0;
  bit          cfg_active   = 1'b0;
  int          cfg_low      = 0;
  int          cfg_high     = 0;
  int          cfg_restart  = 0;
  int unsigned cfg_cycle    = 0;

  bit s_aw_hs = 1'b0;
  bit s_w_hs  = 1'b0;
  bit s_ar_hs = 1'b0;
  bit s_b_hs  = 1'b0;
  bit s_r_hs  = 1'b0;

  int          b_pending = 0;
  int          r_pending = 0;
  int unsigned aw_count  = 0;
  int unsigned b_count   = 0;
  bit          b_wait    = 1'b0;
  bit          r_wait    = 1'b0;
  logic [1:0]  b_held    = '0;
  logic [33:0] r_held    = '0;

  bit isolation_watch = 1'b0;

  function automatic void edge_checks();
    s_aw_hs = axi_awvalid && s.awready;
    s_w_hs  = axi_wvalid && s.wready;
    s_ar_hs = axi_arvalid && s.arready;
    s_b_hs  = s.bvalid && axi_bready;
    s_r_hs  = s.rvalid && axi_rready;

    if ($isunknown({s.awready, s.wready, s.arready, s.bvalid, s.rvalid, s.irq}))
      fail("AXI4-Lite handshake or cfg_irq unknown");
    if (s.bvalid && $isunknown(s.bresp))
      fail("axi_bresp unknown");
    if (s.rvalid && $isunknown({s.rresp, s.rdata}))
      fail("axi_rdata or axi_rresp unknown");

    // The port opens at clk_cfg edge 5 after the restart, so a transfer held
    // across the reset is accepted there and no earlier.
    if (cfg_restart <= 4 && (s.awready || s.wready || s.arready))
      fail($sformatf("AXI4-Lite ready at clk_cfg edge %0d after the configuration reset", cfg_restart));

    if (s_aw_hs != s_w_hs)
      fail("write address and write data not accepted together");

    // write response
    if (b_wait && (s.bvalid !== 1'b1 || s.bresp !== b_held))
      fail("write response changed before it was taken");
    if (s.bvalid && b_pending == 0)
      fail("axi_bvalid without an accepted write");
    b_pending = b_pending + int'(s_aw_hs) - int'(s_b_hs && b_pending > 0);
    aw_count += int'(s_aw_hs);
    b_count += int'(s_b_hs);
    if (b_pending > 1)
      fail("more than one write response outstanding");
    b_wait = s.bvalid && !axi_bready;
    b_held = s.bresp;

    // read response
    if (r_wait && (s.rvalid !== 1'b1 || {s.rresp, s.rdata} !== r_held))
      fail("read response changed before it was taken");
    if (s.rvalid && r_pending == 0)
      fail("axi_rvalid without an accepted read");
    r_pending = r_pending + int'(s_ar_hs) - int'(s_r_hs && r_pending > 0);
    if (r_pending > 1)
      fail("more than one read response outstanding");
    r_wait = s.rvalid && !axi_rready;
    r_held = {s.rresp, s.rdata};

    if (isolation_watch)
      isolation_checks();
  endfunction

  always @(negedge clk_core) begin
    cfg_outputs_t now;
    now = '{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata,
            cfg_irq};
    if (scan_mode) begin
      // clk_cfg stands still in shift mode
    end else if (!rst_cfg_n) begin
      if (cfg_low > 0) begin
        if (cfg_phase !== 1'b0)
          fail("cfg_phase not low while rst_cfg_n is low");
        if ({now.awready, now.wready, now.arready} !== 3'b000)
          fail("AXI4-Lite ready while rst_cfg_n is low");
        if ({now.bvalid, now.rvalid} !== 2'b00)
          fail("AXI4-Lite response valid while rst_cfg_n is low");
        if (now.irq !== 1'b0)
          fail("cfg_irq high while rst_cfg_n is low");
      end
      cfg_low++;
      cfg_high = 0;
      cfg_active = 1'b1;
      cfg_restart = 0;
      middle_valid = 1'b0;
      b_pending = 0;
      r_pending = 0;
      b_count = aw_count;
      b_wait = 1'b0;
      r_wait = 1'b0;
      phase_prev = 1'b0;
      phase_q = 1'b0;
    end else begin
      cfg_low = 0;
      cfg_high++;
      if (cfg_active) begin
        if ($isunknown(cfg_phase))
          fail("cfg_phase unknown");
        else if (cfg_phase && phase_prev)
          fail("cfg_phase high in two clk_core cycles in a row");
        else if (cfg_high > 10 && cfg_phase == phase_prev)
          fail("cfg_phase does not alternate");
        if (cfg_phase === 1'b1) begin
          if (middle_valid && now !== middle)
            fail("clk_cfg output moved on a clk_core edge that is not a clk_cfg edge");
          cfg_restart++;
          s = now;
          record_edge(now.irq);
          edge_checks();
        end else begin
          middle = now;
          middle_valid = 1'b1;
        end
      end
      phase_prev = cfg_phase;
      phase_q = cfg_phase === 1'b1;
    end
  end

  // Every clk_core edge is numbered, and so is every clk_cfg edge. For the
  // last 1,024 clk_cfg edges the bench keeps the clk_core edge number and
  // the cfg_irq level that the edge samples.
  localparam int HISTORY = 1024;

  int unsigned core_edges      = 0;
  realtime     core_edge_time  = 0.0;
  int unsigned edge_core [HISTORY];
  logic        edge_irq  [HISTORY];

  // clk_rx edge that took the last rx_last word
  realtime     rx_last_time    = 0.0;
  int unsigned rx_last_core    = 0;
  bit          rx_last_clash   = 1'b0;

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_time = $realtime;
    if (rx_last_time == $realtime)
      rx_last_clash = 1'b1;
    if (phase_q && !scan_mode)
      cfg_cycle++;
  end

  function automatic void record_edge(logic irq);
    edge_core[(cfg_cycle + 1) % HISTORY] = core_edges + 1;
    edge_irq[(cfg_cycle + 1) % HISTORY]  = irq;
  endfunction

  // first clk_cfg edge after clk_core edge core_edge, which has passed
  function automatic int unsigned cfg_edge_after(int unsigned core_edge);
    int unsigned edge_number = cfg_cycle;
    while (edge_number > 1 && cfg_cycle - edge_number < HISTORY - 1 &&
           edge_core[(edge_number - 1) % HISTORY] > core_edge)
      edge_number--;
    return edge_number;
  endfunction

  // first clk_cfg edge after edge_number that samples cfg_irq high, or 0
  function automatic int unsigned irq_high_after(int unsigned edge_number);
    for (int unsigned n = edge_number + 1; n <= cfg_cycle; n++)
      if (edge_irq[n % HISTORY] === 1'b1)
        return n;
    return 0;
  endfunction

  // =========================================================================
  // AXI4-Lite master on clk_cfg edges
  // =========================================================================

  int unsigned aw_cycle = 0;
  int unsigned ar_cycle = 0;
  logic        ar_irq   = 1'b0;

  // Returns just after a rising clk_cfg edge, when new values may be driven.
  task automatic cfg_step();
    do
      @(posedge clk_core);
    while (!phase_q);
    #0.1;
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles)
      cfg_step();
  endtask

  task automatic idle_write_channel();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = 12'($urandom);
    axi_wdata   = $urandom;
    axi_wstrb   = 4'($urandom);
  endtask

  task automatic wait_write_accept(string what);
    int steps = 0;
    do begin
      cfg_step();
      steps++;
      if (steps > 300)
        fatal({"write not accepted: ", what});
    end while (!s_aw_hs);
    aw_cycle = cfg_cycle;
  endtask

  task automatic wait_write_response(string what, output logic [1:0] resp);
    int steps = 0;
    do begin
      cfg_step();
      steps++;
      if (steps > 300)
        fatal({"no write response: ", what});
    end while (!s_b_hs);
    resp = s.bresp;
  endtask

  task automatic wait_responses();
    int steps = 0;
    while (b_count != aw_count) begin
      cfg_step();
      steps++;
      if (steps > 300)
        fatal("write responses missing");
    end
  endtask

  task automatic present_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    axi_awaddr  = addr;
    axi_wdata   = data;
    axi_wstrb   = strb;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    string what;
    what = $sformatf("write of %h", addr);
    cfg_step();
    present_write(addr, data, strb);
    wait_write_accept(what);
    idle_write_channel();
    wait_write_response(what, resp);
  endtask

  task automatic present_read(logic [11:0] addr);
    axi_araddr  = addr;
    axi_arvalid = 1'b1;
  endtask

  task automatic wait_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int steps = 0;
    do begin
      cfg_step();
      steps++;
      if (steps > 300)
        fatal($sformatf("read of %h not accepted", addr));
    end while (!s_ar_hs);
    ar_cycle = cfg_cycle;
    ar_irq = s.irq;
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    steps = 0;
    do begin
      cfg_step();
      steps++;
      if (steps > 300)
        fatal($sformatf("no read response from %h", addr));
    end while (!s_r_hs);
    data = s.rdata;
    resp = s.rresp;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    cfg_step();
    present_read(addr);
    wait_read(addr, data, resp);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, addr, resp));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // =========================================================================
  // Isolation monitor and AXI4-Lite traffic
  // =========================================================================

  localparam int SEES_CORE      = 0;
  localparam int SEES_EITHER    = 1;
  localparam int SEES_ISOLATION = 2;

  // An arm answered OKAY must show within this many clk_cfg edges, so a
  // core reset that falls later may not excuse it.
  localparam int ARM_LATENCY = 16;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int unsigned edge_number;
    int          view;
    bit          core_low;
  } transfer_t;

  typedef struct packed {
    int unsigned edge_number;
    bit          busy;
  } arm_pending_t;

  transfer_t    write_log [$];
  transfer_t    read_log [$];
  arm_pending_t arm_log [$];
  logic [31:0]  traffic_shadow [RW_REGS];
  // set by an arm that the core must take, and cleared where the core is
  // known to be idle again
  bit           arm_busy_expected = 1'b0;
  bit           core_changed      = 1'b0;
  int unsigned  core_fall_edge    = 0;
  int unsigned  core_rise_edge    = 0;
  int           arms_confirmed    = 0;
  int           arms_refused      = 0;
  int           fall_transfers    = 0;
  logic [31:0]  isolated_events   = '0;
  bit           isolated_read     = 1'b0;

  // The view of a transfer follows the bench's own rst_core_n, counted in
  // rising clk_cfg edges after its last change.
  function automatic int core_view(int unsigned edge_number);
    if (!core_changed)
      return SEES_CORE;
    if (rst_core_n === 1'b0)
      return (edge_number - core_fall_edge <= 2) ? SEES_EITHER : SEES_ISOLATION;
    if (edge_number - core_rise_edge <= 5)
      return SEES_ISOLATION;
    if (edge_number - core_rise_edge <= 7)
      return SEES_EITHER;
    return SEES_CORE;
  endfunction

  // edge number as counted in the interface document
  function automatic string edge_name(int unsigned edge_number);
    if (core_changed && core_rise_edge >= core_fall_edge && edge_number > core_rise_edge)
      return $sformatf("clk_cfg edge %0d after the rise of rst_core_n", edge_number - core_rise_edge);
    if (core_changed && edge_number > core_fall_edge)
      return $sformatf("clk_cfg edge %0d after the fall of rst_core_n", edge_number - core_fall_edge);
    return $sformatf("clk_cfg edge %0d", edge_number);
  endfunction

  function automatic string view_name(int view);
    case (view)
      SEES_CORE:   return "core";
      SEES_EITHER: return "either";
      default:     return "isolation";
    endcase
  endfunction

  function automatic void write_answered(transfer_t write, logic [1:0] resp);
    int  index;
    bit  arm_bit;
    string what;
    what = $sformatf("write of %h to %h at %s (%s)", write.data, write.addr, edge_name(write.edge_number),
                     view_name(write.view));
    arm_bit = write.strb[0] && write.data[0];

    if (write.addr == REG_CTRL) begin
      if (write.view == SEES_ISOLATION && resp !== SLVERR)
        fail({what, ": CTRL answered OKAY while the core is isolated"});
      if (write.view == SEES_CORE && resp !== OKAY)
        fail({what, ": CTRL answered SLVERR outside a core reset"});
      if (resp === SLVERR)
        arms_refused++;
      if (resp === OKAY && arm_bit && !write.core_low) begin
        arm_log.push_back('{write.edge_number, arm_busy_expected});
        arm_busy_expected = 1'b1;
      end
      return;
    end

    if (resp !== OKAY)
      fail({what, ": answered SLVERR"});
    index = -1;
    for (int i = 0; i < RW_REGS; i++)
      if (rw_addr(i) == write.addr)
        index = i;
    if (index >= 0 && resp === OKAY)
      traffic_shadow[index] = merge(traffic_shadow[index], write.data, write.strb) & rw_mask(index);
  endfunction

  function automatic void read_answered(transfer_t read, logic [31:0] data, logic [1:0] resp);
    string what;
    what = $sformatf("read of %h at %s (%s) gave %h", read.addr, edge_name(read.edge_number),
                     view_name(read.view), data);
    if (resp !== OKAY)
      fail({what, ": answered SLVERR"});
    case (read.addr)
      REG_ID:
        if (data !== ID_VALUE)
          fail(what);
      REG_STATUS: begin
        if (read.view == SEES_ISOLATION && data !== ST_CORE_RESET)
          fail({what, ", expected CORE_RESET alone"});
        if (read.view == SEES_EITHER && data !== ST_CORE_RESET && data[3] !== 1'b0)
          fail({what, ", expected CORE_RESET alone or the core"});
        if (read.view == SEES_CORE && data[3] !== 1'b0)
          fail({what, ", CORE_RESET outside a core reset"});
        if ((data & (ST_ARMED | ST_REPLAY | ST_HANDOFF)) != 0)
          for (int i = arm_log.size() - 1; i >= 0; i--)
            if (!arm_log[i].busy && read.edge_number > arm_log[i].edge_number) begin
              arm_log.delete(i);
              arms_confirmed++;
            end
      end
      REG_EVENT: begin
        // the core sets no event while it is isolated
        if (read.view != SEES_ISOLATION)
          isolated_read = 1'b0;
        else if (isolated_read && data !== isolated_events)
          fail($sformatf("%s, EVENT was %h earlier in the isolation", what, isolated_events));
        if (read.view == SEES_ISOLATION) begin
          isolated_events = data;
          isolated_read = 1'b1;
        end
        if ((data & (EV_ARM_BUSY | EV_BAD_CONFIG)) != 0)
          for (int i = arm_log.size() - 1; i >= 0; i--)
            if (arm_log[i].busy && read.edge_number > arm_log[i].edge_number) begin
              arm_log.delete(i);
              arms_confirmed++;
            end
      end
      REG_RES_DELAY, REG_RES_FREQ, REG_RES_COUNT:
        if (read.view == SEES_ISOLATION && data !== 32'h0)
          fail({what, ", expected zero while the core is isolated"});
      default: ;
    endcase
  endfunction

  // Called on every clk_cfg edge by the monitor. Responses are taken before
  // new handshakes, since one write may be answered on the edge that
  // accepts the next.
  function automatic void isolation_checks();
    int unsigned edge_number;
    edge_number = cfg_cycle + 1;
    if (s_b_hs && write_log.size() != 0)
      write_answered(write_log.pop_front(), s.bresp);
    if (s_r_hs && read_log.size() != 0)
      read_answered(read_log.pop_front(), s.rdata, s.rresp);
    if ((s_aw_hs || s_ar_hs) && rst_core_n === 1'b0 && core_view(edge_number) == SEES_EITHER)
      fall_transfers++;
    if (s_aw_hs)
      write_log.push_back('{axi_awaddr, axi_wdata, axi_wstrb, edge_number, core_view(edge_number),
                            rst_core_n === 1'b0});
    if (s_ar_hs)
      read_log.push_back('{axi_araddr, 32'h0, 4'h0, edge_number, core_view(edge_number),
                           rst_core_n === 1'b0});
  endfunction

  // An arm answered OKAY shortly before a core reset may be ended by it.
  always @(negedge rst_core_n) begin
    core_changed = 1'b1;
    core_fall_edge = cfg_cycle;
    isolated_read = 1'b0;
    arm_busy_expected = 1'b0;
    if (isolation_watch)
      for (int i = arm_log.size() - 1; i >= 0; i--) begin
        if (cfg_cycle - arm_log[i].edge_number > ARM_LATENCY)
          fail($sformatf("arm answered OKAY %0d clk_cfg edges before the fall of rst_core_n never acted on",
                         cfg_cycle - arm_log[i].edge_number));
        arm_log.delete(i);
      end
  end

  always @(posedge rst_core_n) begin
    core_rise_edge = cfg_cycle;
  end

  // A configuration reset drops the responses still owed.
  always @(negedge rst_cfg_n) begin
    write_log.delete();
    read_log.delete();
  end

  task automatic check_arms(string what);
    foreach (arm_log[i])
      fail($sformatf("%s: arm answered OKAY at %s never acted on (%s expected)", what,
                     edge_name(arm_log[i].edge_number), arm_log[i].busy ? "ARM_BUSY" : "ARMED"));
    arm_log.delete();
  endtask

  // Random writes of the configuration registers and of CTRL, and reads of
  // STATUS, EVENT, the results and ID, one of each channel in flight. CTRL
  // carries ARM only while rst_core_n is low.
  bit traffic_on      = 1'b0;
  bit traffic_writes  = 1'b1;
  bit traffic_abort   = 1'b0;
  bit traffic_running = 1'b0;

  // CELL and the windows are left out, so that the next arm passes the
  // configuration checks.
  function automatic int traffic_register();
    int index;
    do
      index = $urandom_range(2, RW_REGS - 1);
    while (index >= 5 && index <= 8);
    return index;
  endfunction

  // The task stops once its own transfers are accepted, so that it never
  // touches a transfer that the run presents after it.
  task automatic traffic();
    bit writing;
    bit reading;
    writing = 1'b0;
    reading = 1'b0;
    traffic_running = 1'b1;
    forever begin
      cfg_step();
      if (traffic_abort)
        break;
      if (writing && s_aw_hs) begin
        idle_write_channel();
        writing = 1'b0;
      end
      if (reading && s_ar_hs) begin
        axi_arvalid = 1'b0;
        axi_araddr = 12'($urandom);
        reading = 1'b0;
      end
      if (!traffic_on) begin
        if (!writing && !reading)
          break;
        continue;
      end
      if (traffic_writes && !writing && $urandom_range(0, 3) != 0) begin
        if ($urandom_range(0, 2) == 0)
          present_write(REG_CTRL, (rst_core_n === 1'b0) ? 32'h1 : 32'hFFFF_FFFE, 4'hF);
        else
          present_write(rw_addr(traffic_register()), $urandom, 4'($urandom));
        writing = 1'b1;
      end
      if (!reading && $urandom_range(0, 3) != 0) begin
        case ($urandom_range(0, 6))
          0, 1, 2: present_read(REG_STATUS);
          3:       present_read(REG_EVENT);
          4:       present_read(REG_RES_DELAY);
          5:       present_read(REG_RES_COUNT);
          default: present_read(REG_ID);
        endcase
        reading = 1'b1;
      end
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    traffic_abort = 1'b0;
    fork
      traffic();
    join_none
    #0.0;
  endtask

  task automatic check_shadow(string what);
    for (int i = 1; i < RW_REGS; i++)
      expect_reg(rw_addr(i), traffic_shadow[i], what);
  endtask

  // =========================================================================
  // Sample source on clk_rx
  // =========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic         valid;
    logic         last;
  } rx_beat_t;

  rx_beat_t rx_queue [$];
  int       rx_spacing   = 0;
  int       rx_quiet     = 0;    // idle beats since the last sample
  bit       rx_noise     = 1'b0;
  bit       noise_between = 1'b0;
  bit       rx_mark      = 1'b0;
  int       rx_bursts    = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Beats change on the falling edge, half a period ahead of the rising
  // edge that takes them.
  always @(negedge clk_rx) begin
    rx_beat_t beat;
    if (rx_queue.size() != 0) begin
      beat = rx_queue.pop_front();
      rx_data  = beat.data;
      rx_valid = beat.valid;
      rx_last  = beat.last;
      rx_mark  = beat.valid && beat.last;
    end else begin
      rx_data  = random_word();
      rx_valid = (rx_noise && rx_quiet >= rx_spacing) ? 1'($urandom) : 1'b0;
      rx_last  = 1'($urandom);
      rx_mark  = 1'b0;
    end
    rx_quiet = rx_valid ? 0 : rx_quiet + 1;
  end

  // The clk_core edge before the clk_rx edge that takes rx_last is noted.
  // An edge at the same time leaves the crossing's first edge unknown.
  always @(posedge clk_rx) begin
    if (rx_mark) begin
      rx_last_time  = $realtime;
      rx_last_core  = core_edges;
      rx_last_clash = core_edge_time == $realtime;
      rx_bursts++;
    end
  end

  // rx_spacing idle beats go ahead of every sample, then the random gap
  function automatic void push_gap(int gap_percent);
    repeat (rx_spacing)
      rx_queue.push_back({random_word(), 1'b0, 1'($urandom)});
    while ($urandom_range(0, 99) < gap_percent)
      rx_queue.push_back({random_word(), 1'b0, 1'($urandom)});
  endfunction

  task automatic wait_rx_drained();
    while (rx_queue.size() != 0)
      @(posedge clk_rx);
    repeat (2)
      @(posedge clk_rx);
  endtask

  // =========================================================================
  // Test cases
  // =========================================================================

  logic [127:0] burst_words  [0:BURST-1];
  logic [31:0]  config_words [0:CONFIG_REGS-1];
  logic [31:0]  result_words [0:1];
  string        case_name      = "";
  bit           case_saturated = 1'b0;

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string        dir;
    logic [127:0] header;
    dir = {"tests/cases/", name, "/"};
    foreach (burst_words[i])
      burst_words[i] = 'x;
    foreach (config_words[i])
      config_words[i] = 'x;
    result_words[0] = 'x;
    result_words[1] = 'x;
    if (!readable({dir, "burst.hex"}) || !readable({dir, "config.hex"}) || !readable({dir, "expect.hex"})
        || !readable({dir, "results.hex"}))
      fatal({"test case missing: ", dir});
    $readmemh({dir, "burst.hex"}, burst_words);
    $readmemh({dir, "config.hex"}, config_words);
    $readmemh({dir, "results.hex"}, result_words);
    u_link.load({dir, "expect.hex"});
    if ($isunknown(burst_words[BURST-1]) || $isunknown(config_words[CONFIG_REGS-1])
        || $isunknown(result_words[1]) || $isunknown(u_link.expect_words[WORDS-1]))
      fatal({"test case incomplete: ", dir});
    header = u_link.expect_words[0];
    case_saturated = header[112];
    if (header[15:0] !== 16'h5057 || header[31:16] !== 16'h0 || {header[63:48], header[47:32]} !== result_words[0]
        || header[95:64] !== result_words[1])
      fail({"header and results disagree in test case ", name});
    case_name = name;
  endtask

  // =========================================================================
  // Occasion steps
  // =========================================================================

  logic [31:0] irq_enable    = '0;
  logic [31:0] res_delay     = '0;
  logic [31:0] res_freq      = '0;
  logic [31:0] res_count     = '0;
  bit          res_known     = 1'b1;
  int          messages_base = 0;

  task automatic write_config();
    for (int i = 0; i < CONFIG_REGS; i++)
      write_reg(12'(REG_CELL + 4 * i), config_words[i]);
    for (int i = 0; i < CONFIG_REGS; i++)
      expect_reg(12'(REG_CELL + 4 * i), config_words[i] & rw_mask(i + 1), "configuration");
  endtask

  task automatic write_irq_enable(logic [31:0] value);
    write_reg(REG_IRQ_EN, value);
    irq_enable = value & EV_ALL;
  endtask

  task automatic clear_events();
    write_reg(REG_EVENT, EV_ALL);
    expect_reg(REG_EVENT, 32'h0, "events after clearing");
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      read_reg(REG_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fatal({"STATUS never showed ", what});
  endtask

  task automatic wait_event(logic [31:0] bits, output logic [31:0] events, input string what);
    for (int tries = 0; tries < 400; tries++) begin
      read_reg(REG_EVENT, events);
      if ((events & bits) == bits)
        return;
    end
    fatal({"EVENT never showed ", what});
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if ((status & mask) !== value)
      fail($sformatf("%s: STATUS %h, expected %h in the bits %h", what, status, value, mask));
  endtask

  task automatic check_event(logic [31:0] expected, logic [31:0] ignore, string what);
    logic [31:0] events;
    read_reg(REG_EVENT, events);
    if ((events & ~ignore) !== (expected & ~ignore))
      fail($sformatf("%s: EVENT %h, expected %h", what, events, expected));
  endtask

  // cfg_irq is compared on a read of EVENT that returns the same value as
  // the read before it, so no event arrived in between.
  task automatic check_irq(string what);
    logic [31:0] first;
    logic [31:0] second;
    read_reg(REG_EVENT, first);
    for (int tries = 0; tries < 8; tries++) begin
      read_reg(REG_EVENT, second);
      if (second === first) begin
        if (ar_irq !== |(second & irq_enable))
          fail($sformatf("%s: cfg_irq %b with EVENT %h and IRQ_EN %h", what, ar_irq, second, irq_enable));
        return;
      end
      first = second;
    end
    fail({what, ": EVENT kept changing"});
  endtask

  task automatic arm(output logic [1:0] resp);
    rx_noise = 1'b0;
    repeat (3)
      @(posedge clk_rx);
    axi_write(REG_CTRL, 32'h1, 4'hF, resp);
  endtask

  task automatic arm_expect_armed();
    logic [1:0] resp;
    arm(resp);
    if (resp !== OKAY)
      fail($sformatf("arm answered %0d", resp));
    wait_status(ST_ARMED, ST_ARMED, "ARMED after an arm");
  endtask

  task automatic queue_burst(int prefix, int gap_percent, int count);
    for (int i = 0; i < prefix; i++) begin
      push_gap(gap_percent);
      rx_queue.push_back({random_word(), 1'b1, 1'b0});
    end
    for (int p = 0; p < count; p++) begin
      push_gap(gap_percent);
      rx_queue.push_back({burst_words[p], 1'b1, p == count - 1});
    end
  endtask

  task automatic start_occasion(string name, int prefix, int gap_percent);
    if (name != case_name)
      load_case(name);
    write_config();
    clear_events();
    messages_base = u_link.messages;
    u_link.open = 1'b1;
    u_link.header_marked = 1'b0;
    arm_expect_armed();
    expect_reg(REG_STATUS, ST_ARMED, "STATUS during capture");
    if (res_known) begin
      expect_reg(REG_RES_DELAY, res_delay, "RES_DELAY kept during capture");
      expect_reg(REG_RES_FREQ, res_freq, "RES_FREQ kept during capture");
    end
    queue_burst(prefix, gap_percent, BURST);
  endtask

  task automatic wait_rx_last(int bursts);
    realtime limit;
    limit = $realtime + (rx_queue.size() + 20) * rx_period;
    while (rx_bursts < bursts) begin
      @(posedge clk_rx);
      if ($realtime > limit)
        fatal("burst not sent");
    end
  endtask

  task automatic wait_replay_status();
    #2000.0;
    expect_reg(REG_STATUS, ST_REPLAY, "STATUS during pass 1");
  endtask

  task automatic wait_message(realtime timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (u_link.messages <= messages_base) begin
      @(posedge clk_dmd);
      if ($realtime > limit)
        fatal($sformatf("no complete message within %0.0f ns", timeout_ns));
    end
  endtask

  // The limits below are those of wait_message, so that a link that stops
  // ends the run instead of leaving it to the watchdog.
  task automatic wait_position(int words, string what);
    realtime limit;
    limit = $realtime + (rx_queue.size() + 50) * rx_period + 80000.0;
    while (u_link.position < words) begin
      @(posedge clk_dmd);
      if ($realtime > limit)
        fatal($sformatf("%s: the link did not reach word %0d", what, words));
    end
  endtask

  task automatic wait_header(string what);
    realtime limit;
    limit = $realtime + (rx_queue.size() + 50) * rx_period + 80000.0;
    while (!u_link.header_marked) begin
      @(posedge clk_dmd);
      if ($realtime > limit)
        fatal({what, ": no header on the link"});
    end
  endtask

  task automatic finish_occasion(logic [31:0] extra_events, logic [31:0] ignore);
    logic [31:0] events;
    logic [31:0] expected;
    rx_noise = noise_between;
    wait_message((rx_queue.size() + 50) * rx_period + 80000.0);
    wait_event(EV_DONE, events, "DONE");
    expected = EV_DONE | EV_CAPTURED | (case_saturated ? EV_SATURATED : 32'h0) | extra_events;
    if ((events & ~ignore) !== (expected & ~ignore))
      fail($sformatf("EVENT %h after the message, expected %h", events, expected));
    check_irq("after DONE");
    expect_reg(REG_STATUS, 32'h0, "STATUS after DONE");
    expect_reg(REG_RES_DELAY, result_words[0], {"RES_DELAY of ", case_name});
    expect_reg(REG_RES_FREQ, result_words[1], {"RES_FREQ of ", case_name});
    expect_reg(REG_RES_COUNT, 32'(u_link.occasion - 16'd1), "RES_COUNT");
    res_delay = result_words[0];
    res_freq = result_words[1];
    res_known = 1'b1;
    clear_events();
    check_irq("after clearing DONE");
  endtask

  task automatic occasion(string name, int prefix, int gap_percent);
    start_occasion(name, prefix, gap_percent);
    finish_occasion(32'h0, 32'h0);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic core_edge();
    @(posedge clk_core);
    #0.2;
  endtask

  // Releases the four resets in the order given by a permutation number
  // (0 to 23) after asserting them together.
  task automatic power_on(int order, bit access = 1'b0);
    int domains [4];
    int pool [$];
    int pick;
    pool = '{0, 1, 2, 3};
    pick = order;
    for (int k = 0; k < 4; k++) begin
      int radix = 4 - k;
      int fact = 1;
      for (int f = 1; f < radix; f++)
        fact *= f;
      domains[k] = pool[pick / fact];
      pool.delete(pick / fact);
      pick = pick % fact;
    end

    core_edge();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_rx_n   = 1'b0;
    rst_dmd_n  = 1'b0;
    if (access) begin
      present_read(REG_ID);
      present_write(REG_IRQ_EN, EV_EARLY_LAST, 4'hF);
    end
    u_link.open = 1'b0;
    u_link.occasion = FIRST_OCCASION;
    irq_enable = '0;
    res_delay = '0;
    res_freq = '0;
    res_count = '0;
    res_known = 1'b1;
    repeat (2)
      @(posedge clk_rx);
    repeat (4)
      @(posedge clk_dmd);

    for (int k = 0; k < 4; k++) begin
      repeat ($urandom_range(1, 6))
        @(posedge clk_core);
      #0.2;
      case (domains[k])
        0: rst_core_n = 1'b1;
        1: rst_cfg_n  = 1'b1;
        2: rst_rx_n   = 1'b1;
        default: rst_dmd_n = 1'b1;
      endcase
    end
    repeat (3)
      @(posedge clk_rx);
  endtask

  task automatic wait_core_ready();
    wait_status(ST_CORE_RESET, 32'h0, "the end of the core reset");
  endtask

  // =========================================================================
  // Shift mode
  // =========================================================================

  // The mode pins change only while the functional clocks are stopped low.
  task automatic stop_clocks();
    core_run = 1'b0;
    dmd_run  = 1'b0;
    rx_run   = 1'b0;
    wait (clk_core === 1'b0 && clk_dmd === 1'b0 && clk_rx === 1'b0);
    #1.0;
  endtask

  task automatic start_clocks();
    core_run = 1'b1;
    dmd_run  = 1'b1;
    rx_run   = 1'b1;
  endtask

  // Shift mode is entered and left with the clocks stopped. clk_scan stays
  // low throughout, so no flip-flop may see an edge in between.
  task automatic enter_shift_mode();
    stop_clocks();
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #1.0;
  endtask

  task automatic leave_shift_mode();
    stop_clocks();
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    #1.0;
    start_clocks();
  endtask

  // functional clocks for 40 ns in shift mode
  task automatic shift_excursion();
    enter_shift_mode();
    start_clocks();
    #40.0;
    leave_shift_mode();
  endtask

  // A sample with rx_last offered in shift mode must not reach the armed
  // capture. A sample taken while clk_core is stopped must not be seen by
  // the core in shift mode either, so its EARLY_LAST is set only after the
  // return to functional mode.
  task automatic check_shift_mode();
    logic [31:0] events;
    clear_events();
    arm_expect_armed();
    enter_shift_mode();
    rx_queue.push_back({random_word(), 1'b1, 1'b1});
    start_clocks();
    #40.0;
    leave_shift_mode();
    cfg_wait(20);
    check_event(32'h0, 32'h0, "sample offered in shift mode");
    expect_reg(REG_STATUS, ST_ARMED, "capture after shift mode");

    core_run = 1'b0;
    wait (clk_core === 1'b0);
    rx_queue.push_back({random_word(), 1'b1, 1'b1});
    wait_rx_drained();
    shift_excursion();
    wait_event(EV_EARLY_LAST, events, "EARLY_LAST of a sample taken before shift mode");
    if ((events & ~EV_CAPTURED) !== EV_EARLY_LAST)
      fail($sformatf("EVENT %h after a sample taken before shift mode", events));
    expect_reg(REG_STATUS, 32'h0, "STATUS after shift mode");
    clear_events();
  endtask

  // =========================================================================
  // Register checks
  // =========================================================================

  task automatic check_reset_values(string what);
    expect_reg(REG_ID, ID_VALUE, what);
    expect_reg(REG_CTRL, 32'h0, what);
    expect_reg(REG_EVENT, 32'h0, what);
    for (int i = 0; i < RW_REGS; i++)
      expect_reg(rw_addr(i), rw_reset(i), what);
  endtask

  task automatic check_rw_registers();
    logic [31:0] shadow [RW_REGS];
    logic [31:0] data;
    logic [3:0]  strb;
    for (int i = 0; i < RW_REGS; i++) begin
      shadow[i] = rw_reset(i);
      write_reg(rw_addr(i), 32'hFFFF_FFFF);
      expect_reg(rw_addr(i), rw_mask(i), "all ones");
      write_reg(rw_addr(i), 32'h0);
      expect_reg(rw_addr(i), 32'h0, "all zeros");
      shadow[i] = 32'h0;
      for (int b = 0; b < 4; b++) begin
        logic [1:0] resp;
        axi_write(rw_addr(i), 32'hFFFF_FFFF, 4'(1 << b), resp);
        if (resp !== OKAY)
          fail("strobed write not OKAY");
        shadow[i] = merge(shadow[i], 32'hFFFF_FFFF, 4'(1 << b)) & rw_mask(i);
        expect_reg(rw_addr(i), shadow[i], $sformatf("byte %0d strobe", b));
      end
      for (int k = 0; k < 4; k++) begin
        logic [1:0] resp;
        data = $urandom;
        strb = 4'($urandom);
        axi_write(rw_addr(i), data, strb, resp);
        if (resp !== OKAY)
          fail("strobed write not OKAY");
        shadow[i] = merge(shadow[i], data, strb) & rw_mask(i);
        expect_reg(rw_addr(i), shadow[i], $sformatf("random strobe %b", strb));
      end
    end

    // unaligned and unmapped addresses
    for (int k = 0; k < 16; k++) begin
      logic [11:0] addr;
      logic [1:0]  resp;
      case (k)
        0: addr = 12'h001;
        1: addr = 12'h002;
        2: addr = 12'h003;
        3: addr = 12'h015;
        4: addr = 12'h026;
        5: addr = 12'h053;
        6: addr = 12'h054;
        7: addr = 12'h058;
        8: addr = 12'h05C;
        9: addr = 12'h06C;
        10: addr = 12'h070;
        11: addr = 12'h080;
        12: addr = 12'h100;
        13: addr = 12'h414;
        14: addr = 12'h800;
        default: addr = 12'hFFC;
      endcase
      axi_write(addr, $urandom, 4'hF, resp);
      if (resp !== SLVERR)
        fail($sformatf("write to %h answered %0d, expected SLVERR", addr, resp));
      axi_read(addr, data, resp);
      if (resp !== SLVERR || data !== 32'h0)
        fail($sformatf("read of %h gave %h with response %0d, expected 0 with SLVERR", addr, data, resp));
    end
    for (int i = 0; i < RW_REGS; i++)
      expect_reg(rw_addr(i), shadow[i], "kept after SLVERR writes");

    // read-only registers ignore writes
    for (int k = 0; k < 6; k++) begin
      logic [11:0] addr;
      logic [31:0] previous;
      logic [1:0]  resp;
      case (k)
        0: addr = REG_ID;
        1: addr = REG_STATUS;
        2: addr = REG_RES_DELAY;
        3: addr = REG_RES_FREQ;
        4: addr = REG_RES_COUNT;
        default: addr = REG_CTRL;
      endcase
      read_reg(addr, previous);
      axi_write(addr, (addr == REG_CTRL) ? 32'hFFFF_FFFE : $urandom, 4'hF, resp);
      if (resp !== OKAY)
        fail($sformatf("write to register %h answered %0d", addr, resp));
      expect_reg(addr, previous, "read-only register after a write");
    end
    expect_reg(REG_EVENT, 32'h0, "no event from writes");
    expect_reg(REG_STATUS, 32'h0, "CTRL write without ARM");

    for (int i = 0; i < RW_REGS; i++)
      write_reg(rw_addr(i), rw_reset(i));
    irq_enable = '0;
  endtask

  // A write and a read of one register are presented together. When they
  // are accepted on the same edge the read returns the older value.
  task automatic check_same_cycle(logic [11:0] addr, logic [31:0] mask);
    logic [31:0] previous;
    logic [31:0] updated;
    logic [31:0] data;
    logic [1:0]  wresp;
    logic [1:0]  rresp;
    read_reg(addr, previous);
    updated = ~previous & mask;
    cfg_step();
    present_write(addr, updated, 4'hF);
    present_read(addr);
    fork
      begin
        wait_write_accept("same-cycle write");
        idle_write_channel();
        wait_write_response("same-cycle write", wresp);
      end
      wait_read(addr, data, rresp);
    join
    if (wresp !== OKAY || rresp !== OKAY)
      fail("same-cycle write and read not OKAY");
    if (aw_cycle == ar_cycle) begin
      if (data !== previous)
        fail($sformatf("read in the cycle of a write returned %h, expected the old %h", data, previous));
    end else begin
      note("write and read of one register accepted on different edges");
      if (data !== ((ar_cycle < aw_cycle) ? previous : updated))
        fail("read around a write returned neither order's value");
    end
    expect_reg(addr, updated, "after the same-cycle write");
    if (addr == REG_IRQ_EN)
      irq_enable = updated & EV_ALL;
  endtask

  task automatic check_channel_order();
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] value;

    // address ahead of data, then data ahead of address
    for (int order = 0; order < 2; order++) begin
      value = 32'(order ? 700 : 900);
      cfg_step();
      axi_awaddr = REG_WIN3;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      if (order == 0)
        axi_awvalid = 1'b1;
      else
        axi_wvalid = 1'b1;
      cfg_wait(3);
      if (s_aw_hs || s_w_hs)
        fail("one write channel accepted alone");
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      wait_write_accept("split write");
      idle_write_channel();
      wait_write_response("split write", resp);
      if (resp !== OKAY)
        fail("split write not OKAY");
      expect_reg(REG_WIN3, value, "split write");
    end

    // a second write waits while the first response is held
    cfg_step();
    axi_bready = 1'b0;
    present_write(REG_GUARD, 32'd17, 4'hF);
    wait_write_accept("first held write");
    present_write(REG_GUARD, 32'd33, 4'hF);
    cfg_wait(6);
    axi_bready = 1'b1;
    wait_write_accept("second held write");
    idle_write_channel();
    wait_write_response("second held write", resp);
    if (resp !== OKAY)
      fail("held write not OKAY");
    expect_reg(REG_GUARD, 32'd33, "second held write");

    // a second read waits while the first response is held
    cfg_step();
    axi_rready = 1'b0;
    present_read(REG_GUARD);
    do
      cfg_step();
    while (!s_ar_hs);
    present_read(REG_ID);
    cfg_wait(6);
    axi_rready = 1'b1;
    if (!s.rvalid || s.rdata !== 32'd33)
      fail("held read response lost");
    wait_read(REG_ID, data, resp);
    if (data !== ID_VALUE || resp !== OKAY)
      fail("second held read");
    write_reg(REG_GUARD, 32'd36);
    write_reg(REG_WIN3, 32'd3396);
  endtask

  // =========================================================================
  // Event clear against event set
  // =========================================================================

  // A refused arm sets its event on clk_cfg edge 2 after the handshake of
  // the write, so a read of EVENT shows it from edge 3 on and a clear on
  // edge 2 or earlier leaves it set. cfg_irq rises on edge 2 and is
  // sampled high from edge 3 on.
  localparam int ARM_EVENT_EDGE = 2;

  task automatic check_arm_irq(int unsigned arm_edge, string name);
    int unsigned rise;
    rise = irq_high_after(arm_edge);
    if (rise != arm_edge + ARM_EVENT_EDGE + 1)
      fail($sformatf("cfg_irq for %s first sampled high on clk_cfg edge %0d after the arm, expected %0d", name,
                     int'(rise) - int'(arm_edge), ARM_EVENT_EDGE + 1));
  endtask

  // The arm is refused as busy or, with CELL at 1008, as a bad
  // configuration. Reads are placed on each edge after the arm, then a
  // clear.
  task automatic check_set_wins(logic [31:0] bit_mask, string name);
    int          offset;
    bit          reached = 1'b0;
    logic [31:0] data;
    logic [1:0]  resp;

    write_irq_enable(bit_mask);
    for (int k = 1; k <= 8; k++) begin
      clear_events();
      cfg_step();
      present_write(REG_CTRL, 32'h1, 4'hF);
      wait_write_accept("refused arm");
      idle_write_channel();
      if (k > 1)
        cfg_wait(k - 1);
      present_read(REG_EVENT);
      wait_read(REG_EVENT, data, resp);
      wait_responses();
      offset = int'(ar_cycle - aw_cycle);
      if (((data & bit_mask) != 0) !== (offset > ARM_EVENT_EDGE))
        fail($sformatf("%s is %b in a read on clk_cfg edge %0d after the arm", name, (data & bit_mask) != 0,
                       offset));
      check_arm_irq(aw_cycle, name);
    end

    for (int k = 1; k <= 10; k++) begin
      int unsigned arm_cycle;
      clear_events();
      cfg_step();
      present_write(REG_CTRL, 32'h1, 4'hF);
      wait_write_accept("refused arm");
      arm_cycle = aw_cycle;
      idle_write_channel();
      if (k > 1)
        cfg_wait(k - 1);
      present_write(REG_EVENT, bit_mask, 4'hF);
      wait_write_accept("event clear");
      idle_write_channel();
      wait_responses();
      if (s.bresp !== OKAY)
        fail("event clear not OKAY");
      offset = int'(aw_cycle - arm_cycle);
      cfg_wait(4);
      check_arm_irq(arm_cycle, name);
      read_reg(REG_EVENT, data);
      if (offset == ARM_EVENT_EDGE)
        reached = 1'b1;
      if (((data & bit_mask) != 0) !== (offset <= ARM_EVENT_EDGE))
        fail($sformatf("%s is %b after a clear on clk_cfg edge %0d after the arm", name, (data & bit_mask) != 0,
                       offset));
    end
    if (!reached)
      fail($sformatf("no clear of %s met clk_cfg edge %0d after the arm", name, ARM_EVENT_EDGE));
  endtask

  // An accepted arm shows in STATUS from a read on clk_cfg edge 2 after the
  // write, and each arm is ended by one word with rx_last.
  task automatic check_arm_status_edge();
    logic [31:0] data;
    logic [31:0] events;
    logic [1:0]  resp;
    logic [1:0]  rresp;
    for (int d = 0; d <= 3; d++) begin
      clear_events();
      rx_noise = 1'b0;
      cfg_step();
      present_write(REG_CTRL, 32'h1, 4'hF);
      fork
        begin
          wait_write_accept("arm");
          idle_write_channel();
          wait_write_response("arm", resp);
        end
        begin
          if (d > 0)
            cfg_wait(d);
          present_read(REG_STATUS);
          wait_read(REG_STATUS, data, rresp);
        end
      join
      if (resp !== OKAY || ar_cycle - aw_cycle != d)
        fail($sformatf("arm answered %0d, STATUS read on clk_cfg edge %0d after it, expected %0d", resp,
                       int'(ar_cycle) - int'(aw_cycle), d));
      else if (data[0] !== (d >= 2))
        fail($sformatf("ARMED is %b in a read on clk_cfg edge %0d after the arm", data[0], d));
      wait_status(ST_ARMED, ST_ARMED, "ARMED after an arm");
      queue_burst(0, 0, 1);
      wait_rx_drained();
      wait_event(EV_EARLY_LAST, events, "EARLY_LAST");
    end
    clear_events();
  endtask

  // cfg_irq follows a write of IRQ_EN on the write's own clk_cfg edge, so
  // the edge after it samples the new level.
  task automatic check_irq_enable_edge(logic [31:0] value);
    logic [31:0] events;
    read_reg(REG_EVENT, events);
    write_irq_enable(value);
    if (edge_irq[(aw_cycle + 1) % HISTORY] !== |(events & value))
      fail($sformatf("cfg_irq %b on the clk_cfg edge after IRQ_EN %h was written with EVENT %h",
                     edge_irq[(aw_cycle + 1) % HISTORY], value, events));
  endtask

  // EARLY_LAST comes from the core, which takes rx_last on clk_core edge N,
  // the second or third after the clk_rx edge, and drops ARMED on edge N+1.
  // EVENT and cfg_irq take the event on E, the first clk_cfg edge after N.
  // A clear of EVENT, together with a read of it, or a read of STATUS alone
  // is moved over that time. The cfg_irq rise gives E, and one of the two
  // values of N must explain it and the read and the clear.
  task automatic check_core_event_edges();
    int          on_grid [2] = '{0, 0};
    int unsigned start;
    int unsigned event_edge;
    int unsigned rise;
    logic [31:0] first;
    logic [31:0] final_events;
    logic [1:0]  resp;
    logic [1:0]  rresp;
    bit          status_read;
    bit          explained;
    int unsigned read_edge;
    int unsigned clear_edge;

    write_irq_enable(EV_EARLY_LAST);
    for (int k = 0; k < 32; k++) begin
      status_read = k >= 16;
      clear_events();
      arm_expect_armed();
      @(negedge clk_rx);
      cfg_step();
      start = cfg_cycle;
      queue_burst(0, 0, 1);
      cfg_wait(k % 16);
      if (!status_read)
        present_write(REG_EVENT, EV_EARLY_LAST, 4'hF);
      present_read(status_read ? REG_STATUS : REG_EVENT);
      fork
        begin
          if (!status_read) begin
            wait_write_accept("clear of EARLY_LAST");
            idle_write_channel();
            wait_write_response("clear of EARLY_LAST", resp);
          end
        end
        wait_read(status_read ? REG_STATUS : REG_EVENT, first, rresp);
      join
      read_edge = ar_cycle;
      clear_edge = aw_cycle;
      if (!status_read && clear_edge != read_edge)
        fail("clear and read of EVENT accepted on different edges");
      cfg_wait(30);
      read_reg(REG_EVENT, final_events);
      if (rx_last_clash) begin
        note("clk_rx edge of rx_last on a clk_core edge, EARLY_LAST edge not checked");
        continue;
      end

      rise = irq_high_after(start);
      explained = 1'b0;
      for (int unsigned core_edge = rx_last_core + 2; core_edge <= rx_last_core + 3; core_edge++) begin
        event_edge = cfg_edge_after(core_edge);
        if (rise != event_edge + 1)
          continue;
        if (status_read && first[0] !== (edge_core[read_edge % HISTORY] <= core_edge + 1))
          continue;
        if (!status_read && (first[2] !== (read_edge > event_edge) || final_events[2] !== (clear_edge <= event_edge)))
          continue;
        explained = 1'b1;
      end
      if (!explained)
        fail($sformatf({"EARLY_LAST: cfg_irq sampled high from clk_cfg edge %0d, expected %0d or %0d; %s read on ",
                        "edge %0d gave %h, EVENT %h after a clear on edge %0d"}, int'(rise) - int'(start),
                       int'(cfg_edge_after(rx_last_core + 2) - start) + 1,
                       int'(cfg_edge_after(rx_last_core + 3) - start) + 1, status_read ? "STATUS" : "EVENT",
                       int'(read_edge - start), first, final_events, status_read ? -1 : int'(clear_edge - start)));
      on_grid[edge_core[cfg_edge_after(rx_last_core + 1) % HISTORY] == rx_last_core + 2]++;
    end
    note($sformatf("EARLY_LAST swept with the second clk_core edge after clk_rx on a clk_cfg edge %0d times, off it %0d",
                   on_grid[1], on_grid[0]));
    if (on_grid[0] == 0 || on_grid[1] == 0)
      fail("EARLY_LAST sweep did not meet both phases of the clk_cfg grid");
    clear_events();
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  task automatic run_workload();
    realtime capture_start;
    realtime warmup [2];
    realtime header_delay;
    power_on(9);
    wait_core_ready();
    expect_reg(REG_ID, ID_VALUE, "ID");
    write_irq_enable(EV_DONE);
    for (int k = 0; k < 2; k++) begin
      start_occasion("nominal", 0, 0);
      capture_start = $realtime;
      wait_rx_last(k + 1);
      wait_replay_status();
      finish_occasion(32'h0, 32'h0);
      warmup[k] = u_link.last_time - rx_last_time;
      header_delay = u_link.header_time - rx_last_time;
      if (k == 0) begin
        $display("FIGURE capture_start_ns %0d", longint'(capture_start));
        $display("FIGURE idle_end_ns %0d", longint'(rx_last_time));
        $display("FIGURE replay_start_ns %0d", longint'(rx_last_time) + 1);
        $display("FIGURE replay_end_ns %0d", longint'(u_link.header_time));
        $display("FIGURE warmup_ns %0d", longint'(warmup[k]));
        $display("FIGURE pass_cycles %0d", longint'(header_delay / core_period / 2.0));
      end
      note($sformatf("occasion %0d: warm-up %0.1f ns, header %0.1f ns after the last sample", k + 1, warmup[k],
                     header_delay));
    end
    if (warmup[0] > 60000.0)
      fail("warm-up far beyond its budget");
  endtask

  task automatic run_case(string name, int prefix, int gap_percent, int ready_mode);
    power_on(3);
    wait_core_ready();
    rx_noise = 1'b1;
    write_irq_enable(EV_DONE | EV_SATURATED);
    u_link.ready_mode = ready_mode;
    occasion(name, prefix, gap_percent);
    u_link.ready_mode = 0;
  endtask

  // Configuration writes land during capture and replay. The occasion
  // keeps the copy made at its arm.
  task automatic scramble_config();
    for (int i = 1; i < RW_REGS; i++) begin
      logic [31:0] value;
      value = $urandom & rw_mask(i);
      write_reg(rw_addr(i), value);
      expect_reg(rw_addr(i), value, "configuration written while busy");
    end
  endtask

  task automatic run_long_prefix();
    power_on(17);
    wait_core_ready();
    write_irq_enable(EV_ALL);
    start_occasion("long_prefix", 200, 0);
    repeat (300)
      @(posedge clk_rx);
    scramble_config();
    wait_rx_last(1);
    wait_replay_status();
    scramble_config();
    finish_occasion(32'h0, 32'h0);
    occasion("long_prefix", 0, 5);
  endtask

  task automatic run_margins();
    power_on(5);
    wait_core_ready();
    write_irq_enable(EV_SATURATED);
    occasion("margin_low", 0, 0);
    occasion("margin_high", 0, 0);
    occasion("margin_exact", 0, 0);
  endtask

  task automatic early_last(int count, string what);
    logic [31:0] events;
    clear_events();
    arm_expect_armed();
    queue_burst(0, 0, count);
    wait_rx_drained();
    wait_event(EV_EARLY_LAST, events, {"EARLY_LAST ", what});
    if ((events & ~EV_CAPTURED) !== EV_EARLY_LAST)
      fail($sformatf("EVENT %h after %s", events, what));
    expect_reg(REG_STATUS, 32'h0, {"STATUS after ", what});
    cfg_wait(100);
    expect_reg(REG_STATUS, 32'h0, {"no replay after ", what});
    clear_events();
  endtask

  task automatic bad_config(int kind);
    logic [11:0] addr [2];
    logic [31:0] value [2];
    logic [31:0] events;
    logic [1:0]  resp;
    bit          good;
    good = 1'b0;
    addr[1] = REG_CELL;
    value[1] = 32'd0;
    case (kind)
      0: begin addr[0] = REG_WIN0; value[0] = 32'd10; end
      1: begin addr[0] = REG_WIN0; value[0] = 32'd63; end
      2: begin addr[0] = REG_WIN3; value[0] = 32'd3521; end
      3: begin addr[0] = REG_WIN0; value[0] = 32'd8191; end
      4: begin addr[0] = REG_WIN1; value[0] = 32'd108; end
      5: begin addr[0] = REG_WIN2; value[0] = 32'd1204; end
      6: begin addr[0] = REG_WIN2; value[0] = 32'd1000; end
      7: begin addr[0] = REG_WIN3; value[0] = 32'd2300; end
      8: begin addr[0] = REG_CELL; value[0] = 32'd1008; end
      9: begin addr[0] = REG_CELL; value[0] = 32'd1023; end
      10: begin addr[0] = REG_WIN0; value[0] = 32'd64; good = 1'b1; end
      11: begin addr[0] = REG_WIN3; value[0] = 32'd3520; good = 1'b1; end
      12: begin addr[0] = REG_CELL; value[0] = 32'd1007; good = 1'b1; end
      default: begin addr[0] = REG_WIN1; value[0] = 32'd109; good = 1'b1; end
    endcase

    for (int i = 5; i < 9; i++)
      write_reg(rw_addr(i), rw_reset(i));
    write_reg(REG_CELL, 32'd0);
    write_reg(addr[0], value[0]);
    clear_events();
    if (good) begin
      arm_expect_armed();
      queue_burst(0, 0, 1);
      wait_rx_drained();
      wait_event(EV_EARLY_LAST, events, "EARLY_LAST after a boundary arm");
      if ((events & ~EV_CAPTURED) !== EV_EARLY_LAST)
        fail($sformatf("EVENT %h after a boundary arm (%0d)", events, kind));
    end else begin
      arm(resp);
      if (resp !== OKAY)
        fail($sformatf("refused arm answered %0d", resp));
      wait_event(EV_BAD_CONFIG, events, "BAD_CONFIG");
      if (events !== EV_BAD_CONFIG)
        fail($sformatf("EVENT %h after a bad configuration (%0d)", events, kind));
      expect_reg(REG_STATUS, 32'h0, "STATUS after a bad configuration");
      queue_burst(0, 0, 3);
      wait_rx_drained();
      cfg_wait(20);
      check_event(EV_BAD_CONFIG, 32'h0, "no capture after a bad configuration");
      expect_reg(REG_STATUS, 32'h0, "STATUS after samples");
    end
    clear_events();
  endtask

  task automatic run_errors();
    logic [1:0]  resp;
    logic [31:0] events;
    power_on(20);
    wait_core_ready();
    write_irq_enable(EV_EARLY_LAST | EV_BAD_CONFIG);
    load_case("nominal");
    write_config();

    early_last(1, "one word");
    early_last(BURST - 1, "4,607 words");

    for (int kind = 0; kind < 14; kind++)
      bad_config(kind);

    // exactly 4,608 words, with refused arms in capture, replay and hand-off
    start_occasion("nominal", 0, 0);
    u_link.ready_mode = 3;
    repeat (100)
      @(posedge clk_rx);
    arm(resp);
    if (resp !== OKAY)
      fail("arm while armed not OKAY");
    wait_event(EV_ARM_BUSY, events, "ARM_BUSY in capture");
    expect_reg(REG_STATUS, ST_ARMED, "capture goes on after ARM_BUSY");
    write_reg(REG_EVENT, EV_ARM_BUSY);
    wait_rx_last(rx_bursts + 1);
    #2000.0;
    arm(resp);
    wait_event(EV_ARM_BUSY, events, "ARM_BUSY in replay");
    expect_reg(REG_STATUS, ST_REPLAY, "replay goes on after ARM_BUSY");
    write_reg(REG_EVENT, EV_ARM_BUSY);
    wait_header("refused arm in hand-off");
    repeat (50)
      @(posedge clk_dmd);
    wait_status(ST_HANDOFF | ST_ARMED, ST_HANDOFF, "HANDOFF while the link stalls");
    arm(resp);
    wait_event(EV_ARM_BUSY, events, "ARM_BUSY in hand-off");
    u_link.ready_mode = 0;
    finish_occasion(EV_ARM_BUSY, 32'h0);
  endtask

  task automatic run_axi();
    logic [31:0] events;
    logic [1:0]  resp;
    power_on(0);
    wait_core_ready();
    check_reset_values("reset value");
    expect_reg(REG_STATUS, 32'h0, "reset value");
    expect_reg(REG_RES_DELAY, 32'h0, "reset value");
    expect_reg(REG_RES_FREQ, 32'h0, "reset value");
    expect_reg(REG_RES_COUNT, 32'h0, "reset value");
    check_irq("after reset");
    check_rw_registers();
    check_same_cycle(REG_IRQ_EN, 32'h7F);
    check_same_cycle(REG_NCO_INC, 32'hFFFF_FFFF);
    check_channel_order();

    // each event with each enable
    write_irq_enable(EV_ALL);
    check_irq("no event");
    write_reg(REG_CELL, 32'd1008);
    arm(resp);
    wait_event(EV_BAD_CONFIG, events, "BAD_CONFIG");
    check_irq("BAD_CONFIG");
    write_irq_enable(EV_ALL & ~EV_BAD_CONFIG);
    check_irq("BAD_CONFIG masked");
    write_reg(REG_CELL, 32'd0);
    arm_expect_armed();
    arm(resp);
    wait_event(EV_ARM_BUSY, events, "ARM_BUSY");
    for (int b = 0; b < 7; b++) begin
      check_irq_enable_edge(32'(1 << b));
      check_irq($sformatf("enable bit %0d", b));
    end
    check_set_wins(EV_ARM_BUSY, "ARM_BUSY");
    write_irq_enable(EV_ALL);
    queue_burst(0, 0, 1);
    wait_rx_drained();
    wait_event(EV_EARLY_LAST, events, "EARLY_LAST");
    check_irq("EARLY_LAST");
    check_arm_status_edge();
    check_core_event_edges();
    write_reg(REG_CELL, 32'd1008);
    check_set_wins(EV_BAD_CONFIG, "BAD_CONFIG");
    write_reg(REG_EVENT, EV_ALL);
    queue_burst(0, 0, 1);
    cfg_wait(40);
    write_reg(REG_CELL, 32'd0);
    arm_expect_armed();
    queue_burst(0, 0, 1);
    wait_rx_drained();
    wait_event(EV_EARLY_LAST, events, "EARLY_LAST");
    write_reg(REG_CELL, 32'd1008);
    arm(resp);
    wait_event(EV_BAD_CONFIG, events, "BAD_CONFIG when idle");
    write_reg(REG_CELL, 32'd0);
    write_reg(REG_EVENT, 32'hFFFF_FF80);
    check_event(EV_EARLY_LAST | EV_BAD_CONFIG, EV_CAPTURED | EV_ARM_BUSY, "writes of zeros and unused bits");
    write_reg(REG_EVENT, EV_BAD_CONFIG);
    check_event(EV_EARLY_LAST, EV_CAPTURED | EV_ARM_BUSY, "BAD_CONFIG cleared alone");
    write_irq_enable(EV_BAD_CONFIG);
    check_irq("cleared event enabled");
    write_irq_enable(EV_EARLY_LAST);
    check_irq("one event left");
    write_reg(REG_EVENT, EV_EARLY_LAST | EV_CAPTURED | EV_ARM_BUSY);
    check_event(32'h0, 32'h0, "all cleared");
    check_irq("all cleared");

    // receive reset ends an armed capture
    arm_expect_armed();
    queue_burst(20, 0, 0);
    wait_rx_drained();
    @(posedge clk_rx);
    #0.2;
    rst_rx_n = 1'b0;
    repeat (3)
      @(posedge clk_rx);
    #0.2;
    rst_rx_n = 1'b1;
    wait_event(EV_RX_RESET, events, "RX_RESET");
    if ((events & ~EV_CAPTURED) !== EV_RX_RESET)
      fail($sformatf("EVENT %h after a receive reset", events));
    check_irq("RX_RESET");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a receive reset");
    clear_events();
    check_irq("cleared");
  endtask

  task automatic run_backpressure();
    power_on(11);
    wait_core_ready();
    check_shift_mode();
    write_irq_enable(EV_DONE);
    u_link.ready_mode = 3;
    start_occasion("nominal", 0, 0);
    wait_rx_last(1);
    wait_header("stall at the header");
    repeat (3000)
      @(posedge clk_dmd);
    wait_status(ST_HANDOFF | ST_ARMED, ST_HANDOFF, "HANDOFF while the link stalls");

    // ho_ready high in shift mode, with the header held
    enter_shift_mode();
    u_link.shift_mode = 1'b1;
    start_clocks();
    #40.0;
    stop_clocks();
    u_link.shift_mode = 1'b0;
    leave_shift_mode();
    u_link.ready_mode = 1;
    wait_position(200, "random ho_ready after shift mode");
    u_link.ready_mode = 2;
    finish_occasion(32'h0, 32'h0);
    u_link.ready_mode = 1;
    occasion("nominal", 0, 0);
    u_link.ready_mode = 0;
  endtask

  // Power-on and one whole message, which leaves the hand-off read pointers
  // at 613 mod 16 = 5, then a core reset in pass 1 and the next occasion.
  // skew opens the window of pwe_tb_skew around this reset.
  task automatic core_reset_in_pass1(bit skew);
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  rresp;

    power_on(23);
    wait_core_ready();
    write_irq_enable(EV_DONE);
    occasion("nominal", 0, 0);

    // core reset during pass 1
    start_occasion("nominal", 0, 0);
    wait_rx_last(rx_bursts + 1);
    wait_replay_status();
    read_reg(REG_EVENT, previous);
    u_link.open = 1'b0;
    // +core_reset_lag moves this reset against clk_dmd, by about 18 ps a
    // cycle at a 1 ns clk_core, to place it on the netlist's hand-off hazard
    repeat (core_reset_lag)
      @(posedge clk_core);
    core_edge();
    skew_window = skew;
    rst_core_n = 1'b0;
    cfg_wait(6);
    expect_reg(REG_STATUS, ST_CORE_RESET, "STATUS in a core reset");
    axi_write(REG_CTRL, 32'h1, 4'hF, resp);
    if (resp !== SLVERR)
      fail($sformatf("CTRL write in a core reset answered %0d", resp));
    write_reg(REG_SEED0, 32'h1234_5678);
    expect_reg(REG_SEED0, 32'h1234_5678, "register written in a core reset");
    expect_reg(REG_EVENT, previous, "EVENT kept in a core reset");
    expect_reg(REG_RES_DELAY, 32'h0, "RES_DELAY cleared by a core reset");
    expect_reg(REG_RES_FREQ, 32'h0, "RES_FREQ cleared by a core reset");
    expect_reg(REG_RES_COUNT, 32'h0, "RES_COUNT cleared by a core reset");
    res_known = 1'b0;
    cfg_step();
    rst_core_n = 1'b1;
    skew_window = 1'b0;
    u_link.occasion = FIRST_OCCASION;
    present_write(REG_CTRL, 32'h1, 4'hF);
    present_read(REG_STATUS);
    fork
      begin
        wait_write_accept("CTRL write after a core reset");
        idle_write_channel();
        wait_write_response("CTRL write after a core reset", resp);
      end
      wait_read(REG_STATUS, data, rresp);
    join
    if (resp !== SLVERR || data !== ST_CORE_RESET)
      fail($sformatf("CTRL write on the first cycle after a core reset answered %0d with STATUS %h", resp, data));
    wait_core_ready();
    expect_reg(REG_STATUS, 32'h0, "STATUS after a core reset");
    occasion("nominal", 0, 0);
  endtask

  task automatic run_resets();
    logic [31:0] events;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  rresp;
    int          taken;
    int          cuts;

    core_reset_in_pass1(1'b0);

    // core reset during hand-off, with a word held on the link
    u_link.ready_mode = 1;
    start_occasion("nominal", 0, 0);
    wait_position(100, "hand-off before a core reset");
    u_link.ready_mode = 3;
    repeat (20)
      @(posedge clk_dmd);
    expect_status(ST_ARMED | ST_HANDOFF | ST_CORE_RESET, ST_HANDOFF, "STATUS in hand-off");
    u_link.open = 1'b0;
    u_link.cut_allowed = 1'b1;
    core_edge();
    rst_core_n = 1'b0;
    res_known = 1'b0;
    repeat (30)
      @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    u_link.occasion = FIRST_OCCASION;
    taken = u_link.words_taken;
    repeat (20)
      @(posedge clk_dmd);
    u_link.ready_mode = 0;
    repeat (400)
      @(posedge clk_dmd);
    if (u_link.words_taken - taken > 1)
      fail($sformatf("%0d words left the link after a core reset", u_link.words_taken - taken));
    wait_core_ready();
    occasion("nominal", 0, 0);
    u_link.cut_allowed = 1'b0;

    // configuration reset during capture, with an access held across it
    write_irq_enable(EV_ALL);
    start_occasion("nominal", 0, 0);
    repeat (1000)
      @(posedge clk_rx);
    core_edge();
    rst_cfg_n = 1'b0;
    repeat (4)
      @(posedge clk_core);
    #0.2;
    present_read(REG_STATUS);
    present_write(REG_IRQ_EN, EV_DONE, 4'hF);
    repeat (20)
      @(posedge clk_core);
    #0.2;
    rst_cfg_n = 1'b1;
    fork
      begin
        wait_write_accept("write after a configuration reset");
        idle_write_channel();
        wait_write_response("write after a configuration reset", resp);
      end
      wait_read(REG_STATUS, data, rresp);
    join
    if (resp !== OKAY || rresp !== OKAY || data !== ST_ARMED)
      fail($sformatf("access after a configuration reset: %0d, %0d, STATUS %h", resp, rresp, data));
    irq_enable = EV_DONE;
    expect_reg(REG_IRQ_EN, EV_DONE, "IRQ_EN written after a configuration reset");
    for (int i = 1; i < RW_REGS; i++)
      expect_reg(rw_addr(i), rw_reset(i), "configuration after its reset");
    expect_reg(REG_RES_DELAY, res_delay, "RES_DELAY kept in a configuration reset");
    expect_reg(REG_RES_FREQ, res_freq, "RES_FREQ kept in a configuration reset");
    expect_reg(REG_RES_COUNT, 32'(u_link.occasion - 16'd1), "RES_COUNT kept in a configuration reset");
    expect_reg(REG_STATUS, ST_ARMED, "capture goes on in a configuration reset");
    res_known = 1'b0;
    wait_message((rx_queue.size() + 50) * rx_period + 80000.0);
    cfg_wait(20);
    check_event(32'h0, EV_DONE | EV_CAPTURED, "events after a configuration reset");
    expect_reg(REG_STATUS, 32'h0, "STATUS after the message");
    occasion("nominal", 0, 0);

    // receive reset during capture, then a sample on the first edge after it
    start_occasion("nominal", 0, 0);
    u_link.open = 1'b0;
    repeat (1500)
      @(posedge clk_rx);
    #0.2;
    rst_rx_n = 1'b0;
    repeat (4)
      @(posedge clk_rx);
    rx_queue.delete();
    wait_event(EV_RX_RESET, events, "RX_RESET");
    if ((events & ~EV_CAPTURED) !== EV_RX_RESET)
      fail($sformatf("EVENT %h after a receive reset", events));
    expect_reg(REG_STATUS, 32'h0, "STATUS after a receive reset");
    @(posedge clk_rx);
    #0.2;
    rst_rx_n = 1'b1;
    rx_queue.push_back({random_word(), 1'b1, 1'b1});
    wait_rx_drained();
    cfg_wait(20);
    check_event(EV_RX_RESET, EV_CAPTURED, "sample after a receive reset");
    expect_reg(REG_STATUS, 32'h0, "idle after a receive reset");

    // demodulator reset mid-message, with ho_ready low and then high
    cuts = u_link.cuts;
    u_link.ready_mode = 1;
    u_link.cut_allowed = 1'b1;
    start_occasion("nominal", 0, 0);
    wait_position(150, "hand-off before a demodulator reset");
    u_link.ready_mode = 3;
    repeat (5)
      @(posedge clk_dmd);
    #0.2;
    rst_dmd_n = 1'b0;
    repeat (10)
      @(posedge clk_dmd);
    #0.2;
    rst_dmd_n = 1'b1;
    u_link.ready_mode = 0;
    wait_position(300, "hand-off before the second demodulator reset");
    #0.2;
    rst_dmd_n = 1'b0;
    repeat (10)
      @(posedge clk_dmd);
    #0.2;
    rst_dmd_n = 1'b1;
    finish_occasion(32'h0, 32'h0);
    u_link.cut_allowed = 1'b0;
    if (u_link.cuts - cuts != 2)
      fail($sformatf("%0d messages cut by two demodulator resets", u_link.cuts - cuts));
  endtask

  // The netlist's hand-off fault of release 1.0 in the RTL. pwe_tb_skew, a
  // second top in RTL runs only, holds the read pointer while the core reset
  // clears the rest of the clk_dmd side of the FIFO. Without it this run is
  // the first part of resets.
  task automatic run_reset_crossing();
    core_reset_in_pass1(1'b1);
    if (skew_injections == 0)
      note("no read pointer skew injected (pwe_tb_skew not loaded)");
    else if (skew_held == 0)
      fail("the read pointer stood at zero when the core reset reached it, so its skew showed nothing");
  endtask

  task automatic run_power_on();
    real         saved_period;
    logic [31:0] events;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  rresp;
    for (int order = 0; order < 24; order++) begin
      power_on(order, 1'b1);
      fork
        begin
          wait_write_accept("write after power-on");
          idle_write_channel();
          wait_write_response("write after power-on", resp);
        end
        wait_read(REG_ID, data, rresp);
      join
      if (resp !== OKAY || rresp !== OKAY || data !== ID_VALUE)
        fail($sformatf("order %0d: first access gave %0d, %0d, ID %h", order, resp, rresp, data));
      irq_enable = EV_EARLY_LAST;
      expect_reg(REG_EVENT, 32'h0, "EVENT after power-on");
      wait_core_ready();
      arm_expect_armed();
      queue_burst(0, 0, 1);
      wait_rx_drained();
      wait_event(EV_EARLY_LAST, events, "EARLY_LAST after power-on");
      if ((events & ~EV_CAPTURED) !== EV_EARLY_LAST)
        fail($sformatf("order %0d: EVENT %h", order, events));
      check_irq("after power-on");
    end
    write_irq_enable(EV_DONE);
    clear_events();
    saved_period = rx_period;

    // A 1.2 ns clk_rx puts an idle edge between each sample and its ring
    // write, which must not change the sample.
    rx_period  = 1.2;
    rx_spacing = 2;
    occasion("combs", 0, 0);
    rx_spacing = 0;
    rx_period  = saved_period;
  endtask

  // =========================================================================
  // Reset isolation
  // =========================================================================

  // Busy state ahead of a reset: capture armed with part of the burst in,
  // or pass 1 running.
  task automatic make_busy(bit replay);
    load_case("nominal");
    write_config();
    clear_events();
    for (int i = 1; i < RW_REGS; i++)
      traffic_shadow[i] = config_words[i - 1] & rw_mask(i);
    messages_base = u_link.messages;
    u_link.open = 1'b1;
    u_link.header_marked = 1'b0;
    arm_busy_expected = 1'b0;
    arm_expect_armed();
    queue_burst(0, 0, BURST);
    if (replay) begin
      wait_rx_last(rx_bursts + 1);
      wait_replay_status();
    end else begin
      repeat (400)
        @(posedge clk_rx);
    end
  endtask

  // One word with rx_last ends an armed capture with EARLY_LAST.
  task automatic early_last_after(string what);
    logic [31:0] events;
    clear_events();
    queue_burst(0, 0, 1);
    wait_rx_drained();
    wait_event(EV_EARLY_LAST, events, {"EARLY_LAST ", what});
    if ((events & ~EV_CAPTURED) !== EV_EARLY_LAST)
      fail($sformatf("%s: EVENT %h after one word with rx_last", what, events));
    expect_reg(REG_STATUS, 32'h0, {"idle ", what});
    arm_busy_expected = 1'b0;
    clear_events();
  endtask

  // Core reset alone. Edge 0 is the clk_core edge after which rst_core_n
  // falls, in a cycle with cfg_phase equal to fall_phase, and it rises after
  // edge hold, in a cycle with cfg_phase equal to rise_phase. The first
  // access (an arm and a STATUS read) is presented two clk_cfg edges ahead,
  // so that it completes on clk_cfg edge 1 after the rise. Further arms
  // follow every three clk_cfg edges until the core takes one, back to back
  // with the first access (edges 3, 6 and 9 after the rise) or after its
  // response (edges 4 and 7), so that both edges 6 and 7 are met.
  task automatic core_reset_case(bit fall_phase, bit rise_phase, bit replay, int hold, bit back_to_back);
    string       what;
    string       edges;
    int          present;
    int          stop;
    int          falls;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  rresp;
    bit          armed;

    what = $sformatf("core reset falling with cfg_phase %b, rising with %b, %0d cycles, %s", fall_phase,
                     rise_phase, hold, replay ? "pass 1" : "capture");
    note(what);
    make_busy(replay);
    start_traffic();
    cfg_wait(12);

    // Traffic stops two clk_cfg cycles ahead of the first access, so a
    // transfer presented then is still in flight when a short pulse falls.
    present = rise_phase ? hold - 3 : hold - 2;
    stop = present - 4;
    falls = fall_transfers;
    do
      core_edge();
    while (cfg_phase !== fall_phase);

    for (int i = -12; i <= hold; i++) begin
      if (i == stop)
        traffic_on = 1'b0;
      if (i == 0) begin
        if (cfg_phase !== fall_phase)
          fatal("rst_core_n falls in the wrong clk_core cycle");
        u_link.open = 1'b0;
        rst_core_n = 1'b0;
        rx_queue.delete();
        res_known = 1'b0;
      end
      if (i == present) begin
        if (traffic_running || axi_awvalid || axi_arvalid)
          fatal("traffic still in flight where the first access is presented");
        if (cfg_phase !== 1'b0)
          fatal("first access not presented after a rising clk_cfg edge");
        present_write(REG_CTRL, 32'h1, 4'hF);
        present_read(REG_STATUS);
      end
      if (i == hold) begin
        if (cfg_phase !== rise_phase)
          fatal("rst_core_n rises in the wrong clk_core cycle");
        rst_core_n = 1'b1;
        u_link.occasion = FIRST_OCCASION;
      end
      if (i < hold)
        core_edge();
    end

    // first clk_cfg edge after the rise
    fork
      begin
        wait_write_accept("arm in the first cycle after a core reset");
        if (back_to_back)
          present_write(REG_CTRL, 32'h1, 4'hF);
        else
          idle_write_channel();
        wait_write_response("arm in the first cycle after a core reset", resp);
      end
      wait_read(REG_STATUS, data, rresp);
    join
    if (aw_cycle - core_rise_edge != 1 || ar_cycle - core_rise_edge != 1)
      fail($sformatf("%s: first access accepted on clk_cfg edges %0d and %0d after the rise", what,
                     aw_cycle - core_rise_edge, ar_cycle - core_rise_edge));
    if (resp !== SLVERR || rresp !== OKAY || data !== ST_CORE_RESET)
      fail($sformatf("%s: first access answered %0d with STATUS %h", what, resp, data));

    // arms until the core takes one
    armed = 1'b0;
    edges = "";
    for (int k = 0; k < 8 && !armed; k++) begin
      if (k > 0 || !back_to_back) begin
        present_write(REG_CTRL, 32'h1, 4'hF);
        present_read(REG_STATUS);
      end
      fork
        begin
          wait_write_accept("arm after a core reset");
          idle_write_channel();
          wait_write_response("arm after a core reset", resp);
        end
        begin
          if (k > 0 || !back_to_back)
            wait_read(REG_STATUS, data, rresp);
        end
      join
      armed = resp === OKAY;
      edges = $sformatf("%s %0d %s", edges, aw_cycle - core_rise_edge, armed ? "OKAY" : "SLVERR");
    end
    if (!armed)
      fatal({what, ": no arm taken after the core reset"});
    note($sformatf("arms on clk_cfg edges after the rise:%s; %0d transfers at edges 1 and 2 after the fall",
                   edges, fall_transfers - falls));
    wait_status(ST_ARMED, ST_ARMED, "ARMED after the arms");
    expect_reg(REG_STATUS, ST_ARMED, {what, ": STATUS"});
    check_arms(what);

    expect_reg(REG_RES_DELAY, 32'h0, {what, ": RES_DELAY"});
    expect_reg(REG_RES_FREQ, 32'h0, {what, ": RES_FREQ"});
    expect_reg(REG_RES_COUNT, 32'h0, {what, ": RES_COUNT"});
    res_delay = 32'h0;
    res_freq = 32'h0;
    res_known = 1'b1;
    check_shadow({what, ": registers kept"});
    early_last_after(what);
  endtask

  localparam int CFG_CAPTURE = 0;
  localparam int CFG_PASS1   = 1;
  localparam int CFG_IDLE    = 2;

  // Configuration reset alone. rst_cfg_n falls in a cycle with cfg_phase
  // equal to fall_phase. cfg_phase then stands low, so the release is taken
  // after an even and after an odd number of clk_core cycles instead. The
  // master is reset with the port and presents an arm and a STATUS read
  // from the start, which the port must take on clk_cfg edge 5. In the idle
  // case the block is armed by a write whose OKAY the master takes on the
  // clk_cfg edge just before the fall, and the occasion must then run on the
  // configuration from before the reset.
  task automatic config_reset_case(bit fall_phase, int kind, int hold);
    string       what;
    logic [31:0] data;
    logic [31:0] events;
    logic [1:0]  resp;
    logic [1:0]  rresp;
    int          accept_edge;

    case (kind)
      CFG_CAPTURE: what = "capture";
      CFG_PASS1:   what = "pass 1";
      default:     what = "an arm just before";
    endcase
    what = $sformatf("configuration reset falling with cfg_phase %b, %0d cycles, %s", fall_phase, hold, what);
    note(what);
    if (kind == CFG_IDLE) begin
      load_case("nominal");
      write_config();
      clear_events();
      messages_base = u_link.messages;
      u_link.open = 1'b1;
      u_link.header_marked = 1'b0;
      arm_busy_expected = 1'b0;
      traffic_writes = 1'b0;
      start_traffic();
      cfg_wait(12);
      cfg_step();
      present_write(REG_CTRL, 32'h1, 4'hF);
      wait_write_accept("arm just before a configuration reset");
      idle_write_channel();
      wait_write_response("arm just before a configuration reset", resp);
      if (resp !== OKAY)
        fail($sformatf("%s: arm answered %0d", what, resp));
      if (fall_phase)
        core_edge();
      else
        #0.1;
    end else begin
      make_busy(kind == CFG_PASS1);
      start_traffic();
      cfg_wait(12);
      do
        core_edge();
      while (cfg_phase !== fall_phase);
    end
    if (cfg_phase !== fall_phase)
      fatal("rst_cfg_n falls in the wrong clk_core cycle");

    rst_cfg_n = 1'b0;
    traffic_on = 1'b0;
    traffic_abort = 1'b1;
    traffic_writes = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    for (int i = 0; i < RW_REGS; i++)
      traffic_shadow[i] = rw_reset(i);
    irq_enable = '0;
    repeat (hold)
      core_edge();
    arm_busy_expected = 1'b1;
    present_write(REG_CTRL, 32'h1, 4'hF);
    present_read(REG_STATUS);
    rst_cfg_n = 1'b1;

    fork
      begin
        wait_write_accept("arm in the first cycle after a configuration reset");
        accept_edge = cfg_restart;
        idle_write_channel();
        wait_write_response("arm in the first cycle after a configuration reset", resp);
      end
      wait_read(REG_STATUS, data, rresp);
    join
    if (accept_edge != 5)
      fail($sformatf("%s: first access accepted on clk_cfg edge %0d after the restart", what, accept_edge));
    if (resp !== OKAY || rresp !== OKAY || data !== ((kind == CFG_PASS1) ? ST_REPLAY : ST_ARMED))
      fail($sformatf("%s: first access answered %0d with STATUS %h", what, resp, data));
    wait_event(EV_ARM_BUSY, events, "ARM_BUSY of the first arm");
    check_arms(what);

    for (int i = 0; i < RW_REGS; i++)
      expect_reg(rw_addr(i), rw_reset(i), {what, ": reset value"});
    if (res_known) begin
      expect_reg(REG_RES_DELAY, res_delay, {what, ": RES_DELAY kept"});
      expect_reg(REG_RES_FREQ, res_freq, {what, ": RES_FREQ kept"});
    end

    // the occasion goes on with the copy taken at its arm
    if (kind == CFG_IDLE)
      queue_burst(0, 0, BURST);
    wait_message((rx_queue.size() + 50) * rx_period + 80000.0);
    wait_event(EV_DONE, events, "DONE after a configuration reset");
    arm_busy_expected = 1'b0;
    expect_reg(REG_STATUS, 32'h0, {what, ": STATUS after the message"});
    expect_reg(REG_RES_DELAY, result_words[0], {what, ": RES_DELAY"});
    expect_reg(REG_RES_FREQ, result_words[1], {what, ": RES_FREQ"});
    expect_reg(REG_RES_COUNT, 32'(u_link.occasion - 16'd1), {what, ": RES_COUNT"});
    res_delay = result_words[0];
    res_freq = result_words[1];
    res_known = 1'b1;
    clear_events();

    // the reset configuration arms as it is
    arm_expect_armed();
    check_arms(what);
    early_last_after(what);
  endtask

  task automatic run_reset_isolation();
    power_on(5);
    wait_core_ready();
    rx_noise = 1'b0;
    noise_between = 1'b0;
    isolation_watch = 1'b1;

    // every pair of phases, short and long pulses, capture and pass 1
    for (int c = 0; c < 8; c++)
      core_reset_case(c[0], c[1], c[2], ((c % 3 == 0) ? 120 : 4) + int'(c[0] != c[1]), c[0] ^ c[1] ^ c[2]);

    // each falling phase with an even and an odd number of cycles
    for (int c = 0; c < 6; c++)
      config_reset_case(c[0], c / 2, ((c < 2) ? 4 : 60) + int'(c[0] ^ c[1]));
    occasion("nominal", 0, 0);
    check_arms("occasion after the resets");

    note($sformatf("%0d arms confirmed, %0d CTRL writes refused, %0d transfers at edges 1 and 2 after a fall",
                   arms_confirmed, arms_refused, fall_transfers));
    if (arms_refused == 0)
      fail("no CTRL write met the isolation");
    if (fall_transfers == 0)
      fail("no transfer met the fall of rst_core_n");
  endtask

  // =========================================================================
  // Main sequence and watchdog
  // =========================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("core_reset_lag=%d", core_reset_lag));
    if ($value$plusargs("rx_ps=%d", rx_ps))
      rx_period = rx_ps / 1000.0;
    else if (test != "workload")
      rx_period = 5.0;
    noise_between = test != "workload";
    $display("test %s: clk_core %0.5f ns, clk_dmd %0.5f ns, clk_rx %0.5f ns", test, core_period, dmd_period,
             rx_period);

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core & core_run;
      begin
        #0.3;
        forever #(dmd_period / 2.0) clk_dmd = ~clk_dmd & dmd_run;
      end
      begin
        #1.1;
        forever #(rx_period / 2.0) clk_rx = ~clk_rx & rx_run;
      end
      begin
        #2000000.0;
        fatal("watchdog: the run did not finish");
      end
    join_none

    case (test)
      "workload":     run_workload();
      "long_prefix":  run_long_prefix();
      "sparse":       run_case("sparse", 300, 30, 1);
      "two_path":     run_case("two_path", 3700, 0, 0);
      "margins":      run_margins();
      "errors":       run_errors();
      "axi":          run_axi();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "power_on":     run_power_on();
      "reset_isolation": run_reset_isolation();
      "reset_crossing":  run_reset_crossing();
      default:        fatal({"unknown test ", test});
    endcase
    cfg_wait(10);
    finish_run();
  end

  // A run ends 5 us after its first failure. A failed netlist run would
  // otherwise go on for an hour or more.
  initial begin
    wait (failures + u_link.errors != 0);
    #5000.0;
    $display("bench: run ended 5 us after its first failure");
    finish_run();
  end

endmodule
