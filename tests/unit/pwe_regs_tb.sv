// ===========================================================================
// pwe_regs_tb.sv : register block, AXI4-Lite port and events
// ===========================================================================

`timescale 1ps / 1ps

module pwe_regs_tb;
  import pwe_pkg::*;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               rst_config_n = 1'b0;
  logic               scan_mode = 1'b0;
  logic [11:0]        axi_awaddr = '0;
  logic               axi_awvalid = 1'b0;
  logic               axi_awready;
  logic [31:0]        axi_wdata = '0;
  logic [3:0]         axi_wstrb = '0;
  logic               axi_wvalid = 1'b0;
  logic               axi_wready;
  logic [1:0]         axi_bresp;
  logic               axi_bvalid;
  logic               axi_bready = 1'b1;
  logic [11:0]        axi_araddr = '0;
  logic               axi_arvalid = 1'b0;
  logic               axi_arready;
  logic [31:0]        axi_rdata;
  logic [1:0]         axi_rresp;
  logic               axi_rvalid;
  logic               axi_rready = 1'b1;
  pwe_config_t        cfg;
  logic               cmd_arm;
  logic               core_isolate = 1'b0;
  logic               st_armed = 1'b0;
  logic               st_replay = 1'b0;
  logic               st_handoff = 1'b0;
  logic [6:0]         event_level = '0;
  logic signed [15:0] res_delay = '0;
  logic signed [15:0] res_shift = '0;
  logic signed [31:0] res_dinc = '0;
  logic [15:0]        res_count = '0;
  logic               irq;

  pwe_regs u_dut (.*);

  // clk_cfg divided from a clk_core of 709 ps, stopped and restarted as in
  // a configuration reset
  logic divider_run = 1'b0;
  int   core_edges = 0;

  always #709 begin
    clk = divider_run && !clk;
    core_edges++;
  end

  int errors = 0;
  int arm_pulses = 0;
  int arm_length = 0;
  int skew;

  // arm pulses and their length
  always @(posedge clk) begin
    if (cmd_arm) begin
      arm_length++;
    end else if (arm_length != 0) begin
      if (arm_length != 1) begin
        $display("ERROR cmd_arm high for %0d cycles", arm_length);
        errors++;
      end
      arm_pulses++;
      arm_length = 0;
    end
  end

  // interrupt follows the enabled events in every cycle
  always @(negedge clk) begin
    if (rst_n && irq !== |(u_dut.event_q & u_dut.irq_en_q)) begin
      $display("ERROR irq %b with EVENT %h IRQ_EN %h", irq, u_dut.event_q, u_dut.irq_en_q);
      errors++;
    end
  end

  // watchdog
  initial begin
    #20_000_000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

  // ------------------------------------------------------------------------
  // Master
  // ------------------------------------------------------------------------

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response);
    @(negedge clk);
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_wvalid  = 1'b1;
    do @(posedge clk); while (!(axi_awready && axi_wready));
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (!axi_bvalid) @(negedge clk);
    response = axi_bresp;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    @(negedge clk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do @(posedge clk); while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge clk);
    data     = axi_rdata;
    response = axi_rresp;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      $display("ERROR read %h: %h resp %0d, expected %h resp %0d", address, data, response,
               expected, expected_response);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected_response);
    logic [1:0] response;
    write(address, data, strobe, response);
    if (response !== expected_response) begin
      $display("ERROR write %h: resp %0d, expected %0d", address, response, expected_response);
      errors++;
    end
  endtask

  task automatic expect_equal(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("ERROR %s: %h, expected %h", name, got, expected);
      errors++;
    end
  endtask

  // reset values of the whole map
  task automatic check_reset_values();
    expect_read(12'h000, 32'h5057_0100 + 32'(skew), OKAY);
    expect_read(12'h004, 32'h0, OKAY);
    expect_read(12'h00C, 32'h0, OKAY);
    expect_read(12'h010, 32'h0, OKAY);
    expect_read(12'h014, 32'h0, OKAY);
    expect_read(12'h018, 32'h0, OKAY);
    expect_read(12'h01C, 32'h0000_0203, OKAY);
    expect_read(12'h020, 32'd36, OKAY);
    expect_read(12'h024, 32'd108, OKAY);
    expect_read(12'h028, 32'd1204, OKAY);
    expect_read(12'h02C, 32'd2300, OKAY);
    expect_read(12'h030, 32'd3396, OKAY);
    expect_read(12'h034, 32'h01, OKAY);
    expect_read(12'h038, 32'h03, OKAY);
    expect_read(12'h03C, 32'h02, OKAY);
    expect_read(12'h040, 32'h03, OKAY);
    for (int s = 0; s < 4; s++) begin
      expect_read(12'h044 + 12'(4 * s), 32'h0, OKAY);
    end
  endtask

  // ------------------------------------------------------------------------
  // Configuration reset
  // ------------------------------------------------------------------------

  task automatic core_edge(input int count);
    repeat (count) begin
      @(core_edges);
    end
  endtask

  // Fall of rst_cfg_n between two core edges: the port logic at once, the
  // configuration registers and the divider stop after core edge 3.
  task automatic config_reset_fall();
    #300;
    rst_n = 1'b0;
    core_edge(3);
    rst_config_n = 1'b0;
    divider_run  = 1'b0;
  endtask

  // Release: clk_cfg restarts at core edge 6, the configuration registers
  // follow at core edge 7 and the port logic at clk_cfg edge 2. With
  // requests waiting, ready stays low through clk_cfg edge 4.
  task automatic config_reset_release(input logic [11:0] address);
    core_edge(5);
    divider_run = 1'b1;
    core_edge(2);
    rst_config_n = 1'b1;
    axi_awaddr  = address;
    axi_wdata   = 32'h0;
    axi_wstrb   = 4'h0;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    for (int cfg_edge = 2; cfg_edge <= 4; cfg_edge++) begin
      @(posedge clk);
      if (cfg_edge == 2) begin
        #100;
        rst_n = 1'b1;
      end
      @(negedge clk);
      if ((axi_awready || axi_wready || axi_arready) != (cfg_edge >= 4)) begin
        $display("ERROR ready %b%b%b after clk_cfg edge %0d of the restart", axi_awready,
                 axi_wready, axi_arready, cfg_edge);
        errors++;
      end
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    if (!(axi_bvalid && axi_rvalid)) begin
      $display("ERROR no responses after the transfer at clk_cfg edge 5 of the restart");
      errors++;
    end
    expect_equal("write response after the restart", axi_bresp, OKAY);
    expect_equal("read response after the restart", axi_rresp, OKAY);
    expect_equal("read after the restart", axi_rdata, 32'd36);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          pulses;

    skew = $test$plusargs("wrong_expectation") ? 1 : 0;

    // power-on: ready low in reset, with requests waiting, and a
    // transfer accepted at the first clk_cfg edge that the port allows
    config_reset_release(12'h020);

    // access in the first cycle after reset
    expect_write(12'h004, 32'h1, 4'hF, OKAY);
    repeat (2) @(negedge clk);
    expect_equal("arm after reset", arm_pulses, 1);
    check_reset_values();
    expect_read(12'h008, 32'h0, OKAY);

    // read-write registers, full and byte strobes
    expect_write(12'h018, 32'hDEAD_BEEF, 4'hF, OKAY);
    expect_read(12'h018, 32'hDEAD_BEEF, OKAY);
    expect_write(12'h018, 32'h1122_3344, 4'b0101, OKAY);
    expect_read(12'h018, 32'hDE22_BE44, OKAY);
    expect_write(12'h01C, 32'hFFFF_FFFF, 4'b0010, OKAY);
    expect_read(12'h01C, 32'h0000_0F03, OKAY);
    expect_write(12'h01C, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(12'h01C, 32'h000F_0F07, OKAY);
    expect_write(12'h014, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(12'h014, 32'h3FF, OKAY);
    expect_write(12'h020, 32'hFFFF_FFFF, 4'b0001, OKAY);
    expect_read(12'h020, 32'h0FF, OKAY);
    expect_write(12'h030, 32'h0000_1FFF, 4'hF, OKAY);
    expect_read(12'h030, 32'h1FFF, OKAY);
    expect_write(12'h040, 32'h0000_00FF, 4'hF, OKAY);
    expect_read(12'h040, 32'h7F, OKAY);
    expect_write(12'h050, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(12'h050, 32'h7FFF_FFFF, OKAY);
    expect_equal("cfg nco_inc", cfg.nco_inc, 32'hDE22_BE44);
    expect_equal("cfg mu", 32'(cfg.mu), 32'd7);
    expect_equal("cfg prod_shift", 32'(cfg.prod_shift), 32'hF);
    expect_equal("cfg ho_shift", 32'(cfg.ho_shift), 32'hF);
    expect_equal("cfg n_id", 32'(cfg.n_id), 32'h3FF);
    expect_equal("cfg guard", 32'(cfg.guard), 32'hFF);
    expect_equal("cfg win3", 32'(cfg.win[3]), 32'h1FFF);
    expect_equal("cfg win0", 32'(cfg.win[0]), 32'd108);
    expect_equal("cfg refmap3", 32'(cfg.refmap[3]), 32'h7F);
    expect_equal("cfg seed3", 32'(cfg.seed[3]), 32'h7FFF_FFFF);

    // read-only and write-only registers
    expect_write(12'h000, 32'h0, 4'hF, OKAY);
    expect_read(12'h000, 32'h5057_0100, OKAY);
    expect_write(12'h060, 32'hFFFF_FFFF, 4'hF, OKAY);

    // unmapped and unaligned addresses
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h054 : (i == 1) ? 12'h058 : (i == 2) ? 12'h05C : (i == 3) ? 12'h06C :
                (i == 4) ? 12'hFFC : (i == 5) ? 12'h019 : (i == 6) ? 12'h016 : 12'h005;
      expect_write(address, 32'hFFFF_FFFF, 4'hF, SLVERR);
      expect_read(address, 32'h0, SLVERR);
    end
    expect_read(12'h018, 32'hDE22_BE44, OKAY);
    expect_read(12'h014, 32'h3FF, OKAY);
    expect_equal("arm on unaligned CTRL", arm_pulses, 1);

    // status and results
    st_armed   = 1'b1;
    st_handoff = 1'b1;
    res_delay  = -16'sd5;
    res_shift  = 16'sd77;
    res_dinc   = -32'sd123456;
    res_count  = 16'd9;
    expect_read(12'h008, 32'h5, OKAY);
    expect_read(12'h060, {16'd77, 16'hFFFB}, OKAY);
    expect_read(12'h064, 32'hFFFE_1DC0, OKAY);
    expect_read(12'h068, 32'd9, OKAY);
    st_armed   = 1'b0;
    st_handoff = 1'b0;
    st_replay  = 1'b1;
    expect_read(12'h008, 32'h2, OKAY);

    // arm: one pulse per accepted write with ARM set
    pulses = arm_pulses;
    expect_write(12'h004, 32'h1, 4'hF, OKAY);
    expect_write(12'h004, 32'h0, 4'hF, OKAY);
    expect_write(12'h004, 32'h1, 4'hE, OKAY);
    expect_write(12'h004, 32'h1, 4'h1, OKAY);
    repeat (2) @(negedge clk);
    expect_equal("arm pulses", arm_pulses - pulses, 2);

    // events, clearing and interrupt
    @(negedge clk);
    event_level = 7'h55;
    @(negedge clk);
    event_level = 7'h00;
    expect_read(12'h00C, 32'h55, OKAY);
    expect_equal("irq off", irq, 0);
    expect_write(12'h010, 32'h04, 4'hF, OKAY);
    expect_equal("irq on", irq, 1);
    expect_write(12'h00C, 32'h04, 4'h0, OKAY);
    expect_read(12'h00C, 32'h55, OKAY);
    expect_write(12'h00C, 32'h04, 4'hF, OKAY);
    expect_read(12'h00C, 32'h51, OKAY);
    expect_equal("irq off after clear", irq, 0);

    // set wins over a clear in the same cycle
    fork
      expect_write(12'h00C, 32'h7F, 4'hF, OKAY);
      begin
        do @(negedge clk); while (!axi_awready);
        event_level = 7'h41;
        @(negedge clk);
        event_level = 7'h00;
      end
    join
    expect_read(12'h00C, 32'h41, OKAY);
    expect_write(12'h010, 32'h40, 4'hF, OKAY);
    expect_equal("irq on set-wins", irq, 1);

    // read and write of one register in one cycle
    @(negedge clk);
    axi_awaddr  = 12'h018;
    axi_wdata   = 32'h0BAD_F00D;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_araddr  = 12'h018;
    axi_arvalid = 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (!(axi_awready && axi_arready)) begin
      $display("ERROR read and write not accepted together");
      errors++;
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    expect_equal("read in write cycle", axi_rdata, 32'hDE22_BE44);
    expect_read(12'h018, 32'h0BAD_F00D, OKAY);

    // one outstanding write response
    axi_bready = 1'b0;
    @(negedge clk);
    axi_awaddr  = 12'h018;
    axi_wdata   = 32'h1;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    do @(posedge clk); while (!axi_awready);
    @(negedge clk);
    axi_wdata = 32'h2;
    repeat (6) begin
      @(negedge clk);
      if (axi_awready) begin
        $display("ERROR second write accepted with a response outstanding");
        errors++;
      end
    end
    expect_equal("response held", axi_bvalid, 1);
    axi_bready = 1'b1;
    do @(posedge clk); while (!axi_awready);
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    expect_read(12'h018, 32'h2, OKAY);

    // Core reset: CTRL answers SLVERR and arms nothing, STATUS shows
    // CORE_RESET alone, RES_ read zero, no event is set, other registers
    // work. The core outputs are driven unknown to show that the isolation
    // keeps them from every flip-flop.
    res_delay = -16'sd5;
    res_count = 16'd9;
    pulses    = arm_pulses;
    expect_write(12'h004, 32'h1, 4'hF, OKAY);
    @(negedge clk);
    core_isolate = 1'b1;
    st_armed     = 1'bx;
    st_replay    = 1'bx;
    st_handoff   = 1'bx;
    event_level  = 'x;
    res_delay    = 'x;
    res_shift    = 'x;
    res_dinc     = 'x;
    res_count    = 'x;
    repeat (3) @(negedge clk);
    expect_read(12'h008, 32'h8, OKAY);
    expect_write(12'h004, 32'h1, 4'hF, SLVERR);
    expect_write(12'h014, 32'h123, 4'hF, OKAY);
    expect_read(12'h014, 32'h123, OKAY);
    expect_read(12'h00C, 32'h41, OKAY);
    expect_read(12'h060, 32'h0, OKAY);
    expect_read(12'h064, 32'h0, OKAY);
    expect_read(12'h068, 32'h0, OKAY);
    expect_equal("irq follows the events already set", irq, 1);

    // the isolation counts at the edge of the handshake
    fork
      expect_write(12'h004, 32'h1, 4'hF, SLVERR);
      begin
        do @(negedge clk); while (!axi_awready);
        st_armed     = 1'b0;
        st_replay    = 1'b0;
        st_handoff   = 1'b0;
        event_level  = '0;
        res_delay    = '0;
        res_shift    = '0;
        res_dinc     = '0;
        res_count    = '0;
        @(posedge clk);
        #100;
        core_isolate = 1'b0;
      end
    join

    // access in the first cycle after the isolation is lifted
    expect_write(12'h004, 32'h1, 4'hF, OKAY);
    repeat (2) @(negedge clk);
    expect_equal("arms around core reset", arm_pulses - pulses, 2);
    expect_read(12'h008, 32'h0, OKAY);
    expect_read(12'h00C, 32'h41, OKAY);
    st_replay = 1'b1;

    // configuration reset in mid-traffic
    expect_write(12'h020, 32'h77, 4'hF, OKAY);
    fork
      begin
        expect_write(12'h020, 32'h55, 4'hF, OKAY);
      end
      begin
        @(negedge clk);
        config_reset_fall();
      end
    join_any
    #1;
    expect_equal("irq in reset", irq, 0);
    expect_equal("bvalid in reset", axi_bvalid, 0);
    expect_equal("awready in reset", axi_awready, 0);
    expect_equal("EVENT in reset", u_dut.event_q, 0);
    wait (!rst_config_n);
    disable fork;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    #1;
    expect_equal("guard in reset", 32'(cfg.guard), 32'd36);
    expect_equal("irq enables in reset", u_dut.irq_en_q, 0);
    config_reset_release(12'h020);
    check_reset_values();

    // the configuration registers keep their values until core edge 3
    expect_write(12'h020, 32'h77, 4'hF, OKAY);
    @(negedge clk);
    #300;
    rst_n = 1'b0;
    core_edge(2);
    #1;
    expect_equal("guard before core edge 3", 32'(cfg.guard), 32'h77);
    core_edge(1);
    rst_config_n = 1'b0;
    divider_run  = 1'b0;
    config_reset_release(12'h020);
    check_reset_values();

    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
