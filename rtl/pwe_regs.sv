// ===========================================================================
// pwe_regs.sv : AXI4-Lite registers, status and interrupt
// ===========================================================================

module pwe_regs
  import pwe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_config_n,
  input  logic               scan_mode,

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

  // gated bank clocks
  logic clk_port;
  logic clk_event;
  logic clk_config;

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

  always_ff @(posedge clk_port or negedge rst_n) begin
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
  always_ff @(posedge clk_port or negedge rst_n) begin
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

  always_ff @(posedge clk_port or negedge rst_n) begin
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
  always_ff @(posedge clk_config or negedge rst_config_n) begin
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

  always_ff @(posedge clk_port or negedge rst_n) begin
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
  logic       irq_next;

  assign event_clear = (write_do && write_index == A_EVENT) ?
                       (write_data[6:0] & {7{write_strobe[0]}}) : 7'd0;

  // a core event in the clearing cycle wins
  assign event_next = (event_q & ~event_clear) | events_seen;

  assign irq_en_next = (write_do && write_index == A_IRQ_EN) ?
                       write_value[6:0] : irq_en_q;
  assign irq_next    = |(event_next & irq_en_next);

  always_ff @(posedge clk_event or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
      irq     <= 1'b0;
    end else begin
      event_q <= event_next;
      irq     <= irq_next;
    end
  end

  // -------------------------------------------------------------------------
  // Write response
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_port or negedge rst_n) begin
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

  always_ff @(posedge clk_port or negedge rst_n) begin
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

  // -------------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------------

  // Each bank is clocked only in the cycles in which its next state can
  // differ from its state, so an idle port costs the gates and their
  // enables. The port bank opens on any valid or ready, on a pending
  // response or arm pulse and in the first cycle after its reset. A request
  // register that would load while both request channels are idle is only
  // ever read after a cycle in which its channel was valid. The event bank
  // opens on a core event, on an accepted write and when the interrupt
  // differs from its events and enables, which shift mode can leave. The
  // configuration bank opens on an accepted write and during its reset.
  logic port_enable;
  logic event_enable;
  logic config_enable;

  assign port_enable   = !port_open || write_ready || read_ready || cmd_arm || axi_bvalid || axi_rvalid ||
                         axi_awvalid || axi_wvalid || axi_arvalid;
  assign event_enable  = (|events_seen) || write_accept || (irq != |(event_q & irq_en_q));
  assign config_enable = write_accept || !rst_config_n;

  pwe_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_mode),
    .gclk        (clk_port)
  );

  pwe_clock_gate u_gate_event (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (scan_mode),
    .gclk        (clk_event)
  );

  pwe_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_mode),
    .gclk        (clk_config)
  );

endmodule
