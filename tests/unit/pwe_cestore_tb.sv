// ===========================================================================
// pwe_cestore_tb.sv : channel store with every port busy at once
// ===========================================================================

`timescale 1ns / 1ps

module pwe_cestore_tb;

  import pwe_pkg::*;

  localparam int BANKS  = 3;
  localparam int MACROS = ANTENNAS * BANKS;
  localparam int ROWS   = 256;
  localparam int PORTS  = LANES + 2;
  localparam int SOLVER = LANES;
  localparam int HANDOFF = LANES + 1;

  // -------------------------------------------------------------------------
  // Clock and unit under test
  // -------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [LANES-1:0]       lane_rd_req = '0;
  logic [LANES-1:0][1:0]  lane_rd_antenna = '0;
  logic [LANES-1:0][1:0]  lane_rd_bank = '0;
  logic [LANES-1:0][7:0]  lane_rd_row = '0;
  logic [LANES-1:0][63:0] lane_rdata;
  logic [LANES-1:0]       lane_wr_req = '0;
  logic [LANES-1:0][1:0]  lane_wr_antenna = '0;
  logic [LANES-1:0][1:0]  lane_wr_bank = '0;
  logic [LANES-1:0][7:0]  lane_wr_row = '0;
  logic [LANES-1:0][63:0] lane_wdata = '0;
  logic                   solver_req = 1'b0;
  logic [1:0]             solver_antenna = '0;
  logic [1:0]             solver_bank = '0;
  logic [7:0]             solver_row = '0;
  logic [63:0]            solver_rdata;
  logic                   handoff_req = 1'b0;
  logic [1:0]             handoff_antenna = '0;
  logic [1:0]             handoff_bank = '0;
  logic [7:0]             handoff_row = '0;
  logic [63:0]            handoff_rdata;

  always #1 clk = ~clk;

  pwe_cestore dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .lane_rd_req     (lane_rd_req),
    .lane_rd_antenna (lane_rd_antenna),
    .lane_rd_bank    (lane_rd_bank),
    .lane_rd_row     (lane_rd_row),
    .lane_rdata      (lane_rdata),
    .lane_wr_req     (lane_wr_req),
    .lane_wr_antenna (lane_wr_antenna),
    .lane_wr_bank    (lane_wr_bank),
    .lane_wr_row     (lane_wr_row),
    .lane_wdata      (lane_wdata),
    .solver_req      (solver_req),
    .solver_antenna  (solver_antenna),
    .solver_bank     (solver_bank),
    .solver_row      (solver_row),
    .solver_rdata    (solver_rdata),
    .handoff_req     (handoff_req),
    .handoff_antenna (handoff_antenna),
    .handoff_bank    (handoff_bank),
    .handoff_row     (handoff_row),
    .handoff_rdata   (handoff_rdata)
  );

  // -------------------------------------------------------------------------
  // Store model and read pipeline
  // -------------------------------------------------------------------------

  logic [63:0] memory [MACROS][ROWS];
  int          errors = 0;
  int          reads = 0;
  int          shared = 0;

  // expected read data by port, two and one cycles old
  bit          expect_valid [2][PORTS];
  logic [63:0] expect_data  [2][PORTS];

  function automatic logic [63:0] port_data(int port);
    if (port < LANES)
      return lane_rdata[port];
    return (port == SOLVER) ? solver_rdata : handoff_rdata;
  endfunction

  function automatic string port_name(int port);
    if (port < LANES)
      return $sformatf("lane %0d", port);
    return (port == SOLVER) ? "solver" : "hand-off";
  endfunction

  // -------------------------------------------------------------------------
  // Requests
  // -------------------------------------------------------------------------

  // Each cycle every port picks a macro of its own, so the requests of one
  // cycle never meet in a macro, as the lanes, solver and hand-off ensure.
  task automatic drive_cycle(int busy_percent, bit writes);
    bit          taken [MACROS];
    int          macro;
    int          row;
    logic [63:0] data;

    foreach (taken[m])
      taken[m] = 1'b0;
    lane_rd_req = '0;
    lane_wr_req = '0;
    solver_req  = 1'b0;
    handoff_req = 1'b0;

    for (int port = 0; port < PORTS + LANES; port++) begin
      bit write;
      write = port >= PORTS;
      if (write && !writes)
        continue;
      if ($urandom_range(0, 99) >= busy_percent)
        continue;
      do
        macro = $urandom_range(0, MACROS - 1);
      while (taken[macro]);
      taken[macro] = 1'b1;
      row = $urandom_range(0, ROWS - 1);
      if (write) begin
        int lane = port - PORTS;
        data = {$urandom, $urandom};
        lane_wr_req[lane]     = 1'b1;
        lane_wr_antenna[lane] = 2'(macro / BANKS);
        lane_wr_bank[lane]    = 2'(macro % BANKS);
        lane_wr_row[lane]     = 8'(row);
        lane_wdata[lane]      = data;
        memory[macro][row]    = data;
      end else begin
        expect_valid[0][port] = 1'b1;
        expect_data[0][port]  = memory[macro][row];
        if (port < LANES) begin
          lane_rd_req[port]     = 1'b1;
          lane_rd_antenna[port] = 2'(macro / BANKS);
          lane_rd_bank[port]    = 2'(macro % BANKS);
          lane_rd_row[port]     = 8'(row);
        end else if (port == SOLVER) begin
          solver_req     = 1'b1;
          solver_antenna = 2'(macro / BANKS);
          solver_bank    = 2'(macro % BANKS);
          solver_row     = 8'(row);
        end else begin
          handoff_req     = 1'b1;
          handoff_antenna = 2'(macro / BANKS);
          handoff_bank    = 2'(macro % BANKS);
          handoff_row     = 8'(row);
        end
      end
    end

    // cycles in which a lane reads an antenna that another port reads too
    for (int lane = 0; lane < LANES; lane++)
      if (lane_rd_req[lane] && ((solver_req && solver_antenna == lane_rd_antenna[lane])
                                || (handoff_req && handoff_antenna == lane_rd_antenna[lane])))
        shared++;
  endtask

  // Requests go out just after a rising edge. Their data are registered at
  // the second edge after it, where the oldest expectations are compared.
  task automatic step(int busy_percent, bit writes);
    @(posedge clk);
    #0.1;
    for (int port = 0; port < PORTS; port++) begin
      if (expect_valid[1][port]) begin
        reads++;
        if (port_data(port) !== expect_data[1][port]) begin
          errors++;
          if (errors <= 10)
            $display("ERROR %0t: %s read %h, expected %h", $time, port_name(port), port_data(port),
                     expect_data[1][port]);
        end
      end
      expect_valid[1][port] = expect_valid[0][port];
      expect_data[1][port]  = expect_data[0][port];
      expect_valid[0][port] = 1'b0;
    end
    drive_cycle(busy_percent, writes);
  endtask

  // -------------------------------------------------------------------------
  // Test
  // -------------------------------------------------------------------------

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (expect_valid[k, port])
      expect_valid[k][port] = 1'b0;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // fill every row through the lane write port
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int row = 0; row < ROWS; row++) begin
        @(posedge clk);
        #0.1;
        lane_wr_req[0]     = 1'b1;
        lane_wr_antenna[0] = 2'(macro / BANKS);
        lane_wr_bank[0]    = 2'(macro % BANKS);
        lane_wr_row[0]     = 8'(row);
        lane_wdata[0]      = {$urandom, $urandom};
        memory[macro][row] = lane_wdata[0];
      end
    end

    // reads alone, then reads beside writes
    repeat (2000)
      step(70, 1'b0);
    repeat (4000)
      step(60, 1'b1);
    repeat (3)
      step(0, 1'b0);

    $display("%0d reads checked, %0d cycles with a lane read beside another read of its antenna, %0d errors",
             reads, shared, errors);
    if (errors == 0 && shared > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
