diff --git a/constraints/func.sdc b/constraints/func.sdc
index 25c0eaf..b04125f 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -12,13 +12,21 @@ set dmd_period  1017.25
 
 create_clock -name clk_core -period $core_period [get_ports clk_core]
 
-# clk_cfg is defined on the output of the buffer behind the divider register, because the tree builder cannot
-# start a generated clock at a register's own output. The pin is found by query, since synthesis flattens the name.
-set divider_pins [get_pins -hierarchical -quiet *u_div_buf/Y]
-if {[llength $divider_pins] != 1} {
-  error "func.sdc: expected one divider buffer output *u_div_buf/Y, found [llength $divider_pins]"
+# clk_cfg is generated on the output of the clock gate on the core root. The gate passes the first half of every
+# other clk_core cycle, so clk_cfg rises with every other rising clk_core edge and falls with the falling edge after
+# it: edges 1, 2 and 5 of clk_core, a quarter of its period high. The pin is found by query, since synthesis
+# flattens the name.
+set gate_pins [get_pins -hierarchical -quiet *u_gate_cfg*/GCLK]
+if {[llength $gate_pins] != 1} {
+  error "func.sdc: expected one clk_cfg gate output *u_gate_cfg*/GCLK, found [llength $gate_pins]"
 }
-create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $divider_pins
+create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $gate_pins
+
+# The timer also passes clk_core itself through the gate, which would clock the clk_cfg registers on clk_core as
+# well and time their paths at its period. clk_core is stopped at the loads of the gate's output, so that they
+# take clk_cfg alone, as the hardware does.
+set gate_loads [get_pins -of_objects [get_nets -of_objects $gate_pins] -filter "direction==input"]
+set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] $gate_loads
 
 create_clock -name clk_rx  -period $rx_period  [get_ports clk_rx]
 create_clock -name clk_dmd -period $dmd_period [get_ports clk_dmd]
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 86c1656..51fadd5 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -77,5 +77,8 @@ set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_rx_n rst_dmd_n}]
 # Reset inputs assert asynchronously and reach only the reset synchronizers, which scan_mode holds inactive
 # at their outputs; the wire to them is bounded to one core period as in functional mode.
 set_max_delay 709.22 -ignore_clock_latency -from $reset_inputs
+# rst_core_n reaches only the data pin of its request synchronizer, a clk_scan register in shift mode, so it is
+# given that clock; the bound above still sets its budget.
+set_input_delay 0.0 -clock clk_scan [get_ports rst_core_n]
 # No hold check on the reset inputs: their release is synchronized.
 set_false_path -hold -from $reset_inputs
diff --git a/rtl/pwe_clkctl.sv b/rtl/pwe_clkctl.sv
index 78b05a3..917b09b 100644
--- a/rtl/pwe_clkctl.sv
+++ b/rtl/pwe_clkctl.sv
@@ -51,7 +51,6 @@ module pwe_clkctl
   // -------------------------------------------------------------------------
 
   logic clk_core_root;
-  logic clk_divided;
 
   pwe_clock_mux u_mux_core (
     .clk0    (clk_core),
@@ -60,13 +59,6 @@ module pwe_clkctl
     .clk_out (clk_core_root)
   );
 
-  pwe_clock_mux u_mux_cfg (
-    .clk0    (clk_divided),
-    .clk1    (clk_scan),
-    .select  (scan_mode),
-    .clk_out (clk_cfg)
-  );
-
   pwe_clock_mux u_mux_rx (
     .clk0    (clk_rx),
     .clk1    (clk_scan),
@@ -216,27 +208,39 @@ module pwe_clkctl
   );
 
   // -------------------------------------------------------------------------
-  // Divide by two
+  // clk_cfg: every other clk_core cycle
   // -------------------------------------------------------------------------
 
-  // The divider stops and starts through its data input, never through a
-  // reset, so clk_cfg has no shortened pulse.
+  // A clock gate on the core root passes the first half of every other core
+  // cycle, so clk_cfg rises with every other rising clk_core edge and is
+  // high for a quarter of its period. In shift mode the test enable opens
+  // the gate and clk_cfg is clk_scan. The gate's output is low whenever its
+  // clock is, so with every clock port low no change of scan_mode can move
+  // clk_cfg. Generated clock clk_cfg is defined on the gate's output.
+  //
+  // The enable is the next state of a divide-by-two register with no reset,
+  // which stops and starts only through its data input. An enable with an
+  // asynchronous clear could change inside the gate's latch window and
+  // shorten a clk_cfg pulse.
   logic cfg_divider;
+  logic cfg_enable;
+
+  assign cfg_enable = cfg_lead_n & ~cfg_divider;
 
   always_ff @(posedge clk_aon) begin
-    cfg_divider <= cfg_lead_n & ~cfg_divider;
+    cfg_divider <= cfg_enable;
   end
 
-  // generated clock clk_cfg is defined on this buffer's output
-  BUFx2_ASAP7_75t_R u_div_buf (
-    .A (cfg_divider),
-    .Y (clk_divided)
+  pwe_clock_gate u_gate_cfg (
+    .clk         (clk_core_root),
+    .enable      (cfg_enable),
+    .test_enable (scan_mode),
+    .gclk        (clk_cfg)
   );
 
-  // The divider is clocked early as the source of clk_cfg, so the port
-  // takes the phase from a flip-flop on an ordinary leaf of the tree. It
-  // runs one cycle ahead of the divider, high in the cycle that ends on a
-  // rising clk_cfg edge, and drives cfg_phase alone for the port budget.
+  // cfg_phase comes from a flip-flop on an ordinary leaf of the tree. It is
+  // high in the core cycle that ends on a rising clk_cfg edge, as is the
+  // gate's enable, and falls at once when rst_cfg_n falls.
   logic phase_flag;
 
   always_ff @(posedge clk_aon or negedge phase_release_n) begin
diff --git a/tb/README.rst b/tb/README.rst
index d766576..00559e9 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,9 @@ AXI4-Lite master             drives just after each rising clk_cfg edge, found f
                              ``cfg_phase``, and samples half a clk_core period before it
 clk_cfg monitor              ``cfg_phase`` pattern, no output change between clk_cfg
                              edges, handshakes, response hold, one outstanding
-                             response per channel, ports idle in the configuration reset
+                             response per channel, ports idle in the configuration
+                             reset; numbers every clk_core and clk_cfg edge and keeps
+                             the ``cfg_irq`` level that each clk_cfg edge samples
 Sample source                bursts with optional leading words and ``rx_valid`` gaps,
                              random samples between bursts
 Demodulator (``u_link``)     ``ho_ready`` patterns, word hold, framing, every word
@@ -65,7 +67,9 @@ Run                  Checks
                      replay and a stalled hand-off
 ``axi``              reset values, strobes, SLVERR addresses, read-only writes,
                      same-cycle write and read, channel order, held responses,
-                     event clears against event sets, ``cfg_irq`` per enable bit
+                     the clk_cfg edge of each core value (refused arms, ``ARMED``
+                     after an arm, ``EARLY_LAST`` against a clear, a read and
+                     ``cfg_irq``), ``cfg_irq`` per enable bit
 ``backpressure``     shift mode while capture is armed, then a long stall at the
                      header with shift mode inside it, random and long-stall
                      ``ho_ready``
@@ -114,6 +118,27 @@ low is ended by that reset and is not owed.
 ``rst_cfg_n`` is placed an even and an odd number of clk_core cycles after
 its fall instead of at either phase.
 
+In ``axi`` the edges of the interface specification, section 4.1, are
+checked from the ports. A refused arm, as busy and as a bad
+configuration, must show its event in reads from clk_cfg edge 3 after the
+write's handshake on and in none before, must survive a clear on edge 2
+or earlier, and must raise ``cfg_irq`` so that edge 3 is the first to
+sample it high. A ``STATUS`` read on edge 0, 1, 2 or 3 after an accepted
+arm must show ``ARMED`` from edge 2 on. A write of ``IRQ_EN`` must move
+``cfg_irq`` on its own handshake edge, for each enable bit alone.
+
+``EARLY_LAST`` is checked in 32 captures, each ended by one word with
+``rx_last``. In 16 of them a clear and a read of ``EVENT`` are accepted
+together, and in the other 16 a read of ``STATUS``, on clk_cfg edges 2 to
+17 after the word is queued. The crossing from clk_rx is asynchronous, so
+the core may take the word on the second or the third clk_core edge after
+the clk_rx edge. One of the two must explain the edge on which ``cfg_irq``
+rises, the value read and the value left after the clear. The run fails
+unless the second clk_core edge after the clk_rx edge was a clk_cfg edge
+in some captures and lay between two clk_cfg edges in others. The third
+edge is allowed for the routed netlist as well, whose sample register is
+clocked later than the bench's clk_rx edge.
+
 3. Timed netlist runs
 =====================
 
diff --git a/tb/pwe_tb.sv b/tb/pwe_tb.sv
index 662959d..cca89f5 100644
--- a/tb/pwe_tb.sv
+++ b/tb/pwe_tb.sv
@@ -383,6 +383,7 @@ module pwe_tb;
             fail("clk_cfg output moved on a clk_core edge that is not a clk_cfg edge");
           cfg_restart++;
           s = now;
+          record_edge(now.irq);
           edge_checks();
         end else begin
           middle = now;
@@ -394,9 +395,51 @@ module pwe_tb;
     end
   end
 
-  always @(posedge clk_core)
+  // Every clk_core edge is numbered, and so is every clk_cfg edge. For the
+  // last 1,024 clk_cfg edges the bench keeps the clk_core edge number and
+  // the cfg_irq level that the edge samples.
+  localparam int HISTORY = 1024;
+
+  int unsigned core_edges      = 0;
+  realtime     core_edge_time  = 0.0;
+  int unsigned edge_core [HISTORY];
+  logic        edge_irq  [HISTORY];
+
+  // clk_rx edge that took the last rx_last word
+  realtime     rx_last_time    = 0.0;
+  int unsigned rx_last_core    = 0;
+  bit          rx_last_clash   = 1'b0;
+
+  always @(posedge clk_core) begin
+    core_edges++;
+    core_edge_time = $realtime;
+    if (rx_last_time == $realtime)
+      rx_last_clash = 1'b1;
     if (phase_q && !scan_mode)
       cfg_cycle++;
+  end
+
+  function automatic void record_edge(logic irq);
+    edge_core[(cfg_cycle + 1) % HISTORY] = core_edges + 1;
+    edge_irq[(cfg_cycle + 1) % HISTORY]  = irq;
+  endfunction
+
+  // first clk_cfg edge after clk_core edge core_edge, which has passed
+  function automatic int unsigned cfg_edge_after(int unsigned core_edge);
+    int unsigned edge_number = cfg_cycle;
+    while (edge_number > 1 && cfg_cycle - edge_number < HISTORY - 1 &&
+           edge_core[(edge_number - 1) % HISTORY] > core_edge)
+      edge_number--;
+    return edge_number;
+  endfunction
+
+  // first clk_cfg edge after edge_number that samples cfg_irq high, or 0
+  function automatic int unsigned irq_high_after(int unsigned edge_number);
+    for (int unsigned n = edge_number + 1; n <= cfg_cycle; n++)
+      if (edge_irq[n % HISTORY] === 1'b1)
+        return n;
+    return 0;
+  endfunction
 
   // =========================================================================
   // AXI4-Lite master on clk_cfg edges
@@ -833,7 +876,6 @@ module pwe_tb;
   bit       noise_between = 1'b0;
   bit       rx_mark      = 1'b0;
   int       rx_bursts    = 0;
-  realtime  rx_last_time = 0.0;
 
   function automatic logic [127:0] random_word();
     return {$urandom, $urandom, $urandom, $urandom};
@@ -858,9 +900,13 @@ module pwe_tb;
     rx_quiet = rx_valid ? 0 : rx_quiet + 1;
   end
 
+  // The clk_core edge before the clk_rx edge that takes rx_last is noted.
+  // An edge at the same time leaves the crossing's first edge unknown.
   always @(posedge clk_rx) begin
     if (rx_mark) begin
-      rx_last_time = $realtime;
+      rx_last_time  = $realtime;
+      rx_last_core  = core_edges;
+      rx_last_clash = core_edge_time == $realtime;
       rx_bursts++;
     end
   end
@@ -1467,19 +1513,31 @@ module pwe_tb;
   // Event clear against event set
   // =========================================================================
 
-  // A refused arm sets its event a fixed number of clk_cfg edges after the
-  // write. Reads find that edge, then a clear is placed on each edge around
-  // it. The arm is refused as busy or, with CELL at 1008, as a bad
-  // configuration.
+  // A refused arm sets its event on clk_cfg edge 2 after the handshake of
+  // the write, so a read of EVENT shows it from edge 3 on and a clear on
+  // edge 2 or earlier leaves it set. cfg_irq rises on edge 2 and is
+  // sampled high from edge 3 on.
+  localparam int ARM_EVENT_EDGE = 2;
+
+  task automatic check_arm_irq(int unsigned arm_edge, string name);
+    int unsigned rise;
+    rise = irq_high_after(arm_edge);
+    if (rise != arm_edge + ARM_EVENT_EDGE + 1)
+      fail($sformatf("cfg_irq for %s first sampled high on clk_cfg edge %0d after the arm, expected %0d", name,
+                     int'(rise) - int'(arm_edge), ARM_EVENT_EDGE + 1));
+  endtask
+
+  // The arm is refused as busy or, with CELL at 1008, as a bad
+  // configuration. Reads are placed on each edge after the arm, then a
+  // clear.
   task automatic check_set_wins(logic [31:0] bit_mask, string name);
-    int          latency = -1;
     int          offset;
-    bit          seen = 1'b0;
     bit          reached = 1'b0;
     logic [31:0] data;
     logic [1:0]  resp;
 
-    for (int k = 1; k <= 16; k++) begin
+    write_irq_enable(bit_mask);
+    for (int k = 1; k <= 8; k++) begin
       clear_events();
       cfg_step();
       present_write(REG_CTRL, 32'h1, 4'hF);
@@ -1491,17 +1549,11 @@ module pwe_tb;
       wait_read(REG_EVENT, data, resp);
       wait_responses();
       offset = int'(ar_cycle - aw_cycle);
-      if ((data & bit_mask) == 0 && offset > latency)
-        latency = offset;
-      if ((data & bit_mask) != 0)
-        seen = 1'b1;
+      if (((data & bit_mask) != 0) !== (offset > ARM_EVENT_EDGE))
+        fail($sformatf("%s is %b in a read on clk_cfg edge %0d after the arm", name, (data & bit_mask) != 0,
+                       offset));
+      check_arm_irq(aw_cycle, name);
     end
-    if (!seen) begin
-      fail($sformatf("%s not seen within 16 clk_cfg edges of a refused arm", name));
-      return;
-    end
-    if (latency < 0)
-      latency = 0;
 
     for (int k = 1; k <= 10; k++) begin
       int unsigned arm_cycle;
@@ -1521,62 +1573,145 @@ module pwe_tb;
         fail("event clear not OKAY");
       offset = int'(aw_cycle - arm_cycle);
       cfg_wait(4);
+      check_arm_irq(arm_cycle, name);
       read_reg(REG_EVENT, data);
-      if (offset == latency)
+      if (offset == ARM_EVENT_EDGE)
         reached = 1'b1;
-      if (((data & bit_mask) != 0) !== (offset <= latency))
-        fail($sformatf("%s is %b after a clear %0d edges after the arm (set on edge %0d)", name,
-                       (data & bit_mask) != 0, offset, latency));
+      if (((data & bit_mask) != 0) !== (offset <= ARM_EVENT_EDGE))
+        fail($sformatf("%s is %b after a clear on clk_cfg edge %0d after the arm", name, (data & bit_mask) != 0,
+                       offset));
+    end
+    if (!reached)
+      fail($sformatf("no clear of %s met clk_cfg edge %0d after the arm", name, ARM_EVENT_EDGE));
+  endtask
+
+  // An accepted arm shows in STATUS from a read on clk_cfg edge 2 after the
+  // write, and each arm is ended by one word with rx_last.
+  task automatic check_arm_status_edge();
+    logic [31:0] data;
+    logic [31:0] events;
+    logic [1:0]  resp;
+    logic [1:0]  rresp;
+    for (int d = 0; d <= 3; d++) begin
+      clear_events();
+      rx_noise = 1'b0;
+      cfg_step();
+      present_write(REG_CTRL, 32'h1, 4'hF);
+      fork
+        begin
+          wait_write_accept("arm");
+          idle_write_channel();
+          wait_write_response("arm", resp);
+        end
+        begin
+          if (d > 0)
+            cfg_wait(d);
+          present_read(REG_STATUS);
+          wait_read(REG_STATUS, data, rresp);
+        end
+      join
+      if (resp !== OKAY || ar_cycle - aw_cycle != d)
+        fail($sformatf("arm answered %0d, STATUS read on clk_cfg edge %0d after it, expected %0d", resp,
+                       int'(ar_cycle) - int'(aw_cycle), d));
+      else if (data[0] !== (d >= 2))
+        fail($sformatf("ARMED is %b in a read on clk_cfg edge %0d after the arm", data[0], d));
+      wait_status(ST_ARMED, ST_ARMED, "ARMED after an arm");
+      queue_burst(0, 0, 1);
+      wait_rx_drained();
+      wait_event(EV_EARLY_LAST, events, "EARLY_LAST");
     end
-    if (reached)
-      note($sformatf("clear and set of %s met on clk_cfg edge %0d after the arm", name, latency));
-    else
-      note($sformatf("%s is set on clk_cfg edge %0d after the arm, where no clear can meet it", name, latency));
+    clear_events();
   endtask
 
-  // EARLY_LAST comes from the core. A clear with a read in the same cycle
-  // is moved over its arrival: a read of zero followed by a lost event
-  // means the clear won.
-  task automatic check_clear_against_core_event();
+  // cfg_irq follows a write of IRQ_EN on the write's own clk_cfg edge, so
+  // the edge after it samples the new level.
+  task automatic check_irq_enable_edge(logic [31:0] value);
+    logic [31:0] events;
+    read_reg(REG_EVENT, events);
+    write_irq_enable(value);
+    if (edge_irq[(aw_cycle + 1) % HISTORY] !== |(events & value))
+      fail($sformatf("cfg_irq %b on the clk_cfg edge after IRQ_EN %h was written with EVENT %h",
+                     edge_irq[(aw_cycle + 1) % HISTORY], value, events));
+  endtask
+
+  // EARLY_LAST comes from the core, which takes rx_last on clk_core edge N,
+  // the second or third after the clk_rx edge, and drops ARMED on edge N+1.
+  // EVENT and cfg_irq take the event on E, the first clk_cfg edge after N.
+  // A clear of EVENT, together with a read of it, or a read of STATUS alone
+  // is moved over that time. The cfg_irq rise gives E, and one of the two
+  // values of N must explain it and the read and the clear.
+  task automatic check_core_event_edges();
+    int          on_grid [2] = '{0, 0};
+    int unsigned start;
+    int unsigned event_edge;
+    int unsigned rise;
     logic [31:0] first;
     logic [31:0] final_events;
     logic [1:0]  resp;
     logic [1:0]  rresp;
-    int          early = 0;
-    int          late = 0;
-    bit          same_edge;
-    for (int k = 0; k < 16; k++) begin
+    bit          status_read;
+    bit          explained;
+    int unsigned read_edge;
+    int unsigned clear_edge;
+
+    write_irq_enable(EV_EARLY_LAST);
+    for (int k = 0; k < 32; k++) begin
+      status_read = k >= 16;
       clear_events();
       arm_expect_armed();
       @(negedge clk_rx);
       cfg_step();
+      start = cfg_cycle;
       queue_burst(0, 0, 1);
-      cfg_wait(k);
-      present_write(REG_EVENT, EV_EARLY_LAST, 4'hF);
-      present_read(REG_EVENT);
+      cfg_wait(k % 16);
+      if (!status_read)
+        present_write(REG_EVENT, EV_EARLY_LAST, 4'hF);
+      present_read(status_read ? REG_STATUS : REG_EVENT);
       fork
         begin
-          wait_write_accept("clear of EARLY_LAST");
-          idle_write_channel();
-          wait_write_response("clear of EARLY_LAST", resp);
+          if (!status_read) begin
+            wait_write_accept("clear of EARLY_LAST");
+            idle_write_channel();
+            wait_write_response("clear of EARLY_LAST", resp);
+          end
         end
-        wait_read(REG_EVENT, first, rresp);
+        wait_read(status_read ? REG_STATUS : REG_EVENT, first, rresp);
       join
-      same_edge = aw_cycle == ar_cycle;
+      read_edge = ar_cycle;
+      clear_edge = aw_cycle;
+      if (!status_read && clear_edge != read_edge)
+        fail("clear and read of EVENT accepted on different edges");
       cfg_wait(30);
       read_reg(REG_EVENT, final_events);
-      if (!same_edge) begin
-        note("clear and read of EVENT accepted on different edges");
-      end else if (!first[2] && !final_events[2]) begin
-        fail($sformatf("EARLY_LAST lost to a clear %0d clk_cfg edges after the last sample", k));
-      end else if (first[2]) begin
-        late++;
-      end else begin
-        early++;
+      if (rx_last_clash) begin
+        note("clk_rx edge of rx_last on a clk_core edge, EARLY_LAST edge not checked");
+        continue;
+      end
+
+      rise = irq_high_after(start);
+      explained = 1'b0;
+      for (int unsigned core_edge = rx_last_core + 2; core_edge <= rx_last_core + 3; core_edge++) begin
+        event_edge = cfg_edge_after(core_edge);
+        if (rise != event_edge + 1)
+          continue;
+        if (status_read && first[0] !== (edge_core[read_edge % HISTORY] <= core_edge + 1))
+          continue;
+        if (!status_read && (first[2] !== (read_edge > event_edge) || final_events[2] !== (clear_edge <= event_edge)))
+          continue;
+        explained = 1'b1;
       end
+      if (!explained)
+        fail($sformatf({"EARLY_LAST: cfg_irq sampled high from clk_cfg edge %0d, expected %0d or %0d; %s read on ",
+                        "edge %0d gave %h, EVENT %h after a clear on edge %0d"}, int'(rise) - int'(start),
+                       int'(cfg_edge_after(rx_last_core + 2) - start) + 1,
+                       int'(cfg_edge_after(rx_last_core + 3) - start) + 1, status_read ? "STATUS" : "EVENT",
+                       int'(read_edge - start), first, final_events, status_read ? -1 : int'(clear_edge - start)));
+      on_grid[edge_core[cfg_edge_after(rx_last_core + 1) % HISTORY] == rx_last_core + 2]++;
     end
-    if (early == 0 || late == 0)
-      note($sformatf("clears swept %0d before and %0d after EARLY_LAST", early, late));
+    note($sformatf("EARLY_LAST swept with the second clk_core edge after clk_rx on a clk_cfg edge %0d times, off it %0d",
+                   on_grid[1], on_grid[0]));
+    if (on_grid[0] == 0 || on_grid[1] == 0)
+      fail("EARLY_LAST sweep did not meet both phases of the clk_cfg grid");
     clear_events();
   endtask
 
@@ -1802,7 +1937,7 @@ module pwe_tb;
     arm(resp);
     wait_event(EV_ARM_BUSY, events, "ARM_BUSY");
     for (int b = 0; b < 7; b++) begin
-      write_irq_enable(32'(1 << b));
+      check_irq_enable_edge(32'(1 << b));
       check_irq($sformatf("enable bit %0d", b));
     end
     check_set_wins(EV_ARM_BUSY, "ARM_BUSY");
@@ -1811,7 +1946,8 @@ module pwe_tb;
     wait_rx_drained();
     wait_event(EV_EARLY_LAST, events, "EARLY_LAST");
     check_irq("EARLY_LAST");
-    check_clear_against_core_event();
+    check_arm_status_edge();
+    check_core_event_edges();
     write_reg(REG_CELL, 32'd1008);
     check_set_wins(EV_BAD_CONFIG, "BAD_CONFIG");
     write_reg(REG_EVENT, EV_ALL);
diff --git a/tests/unit/pwe_clkctl_tb.sv b/tests/unit/pwe_clkctl_tb.sv
index b06c931..8eb4abf 100644
--- a/tests/unit/pwe_clkctl_tb.sv
+++ b/tests/unit/pwe_clkctl_tb.sv
@@ -20,7 +20,7 @@ module pwe_clkctl_tb;
   logic       clk_dmd  = 1'b0;
   logic       clk_scan = 1'b0;
   logic       functional_clocks = 1'b1;
-  logic       scan_clock        = 1'b1;
+  logic       scan_clock        = 1'b0;
   logic       scan_mode;
   logic       rst_core_n;
   logic       rst_cfg_n;
@@ -91,7 +91,8 @@ module pwe_clkctl_tb;
   endtask
 
   // The controller's state is undefined from the entry into shift mode
-  // until the resets after it have acted, and the monitors rest meanwhile.
+  // until the resets after it have acted. Only the clk_cfg pulse and gate
+  // enable monitors keep watching meanwhile.
   logic scrambled = 1'b0;
 
   function automatic logic monitored();
@@ -116,6 +117,7 @@ module pwe_clkctl_tb;
   int  cfg_high_edges;
   time last_cfg_rise;
   time last_cfg_fall;
+  time cfg_rise_time = -1;
   int  cfg_rises;
   int  ring_rises;
   int  replay_rises;
@@ -124,6 +126,17 @@ module pwe_clkctl_tb;
     last_core_rise = $time;
   end
 
+  // The divider has no reset, so clk_cfg is unknown at power-on until the
+  // first configuration reset has stopped it by core edge 4.
+  logic cfg_known = 1'b0;
+
+  initial begin
+    wait (rst_cfg_n === 1'b0);
+    repeat (4) @(posedge clk_core);
+    #1;
+    cfg_known = 1'b1;
+  end
+
   always @(posedge clk_aon or negedge rst_cfg_n) begin
     if (!rst_cfg_n) begin
       core_edges_since_cfg_release <= 0;
@@ -213,35 +226,72 @@ module pwe_clkctl_tb;
   end
 
   // clk_cfg rises with clk_core, last at core edge 3 of the fall and first
-  // again at core edge 6 of the rise, and has no shortened pulse
+  // again at core edge 6 of the rise, and has no shortened pulse. The gate
+  // output rises in the same delta as the clk_core registers, so the checks
+  // wait until their counters have moved.
   always @(posedge clk_cfg) begin
+    time rise;
+    rise          = $time;
+    cfg_rise_time = rise;
     cfg_rises++;
-    if (monitored()) begin
-      if ($time != last_core_rise) begin
+    #1;
+    if (monitored() && cfg_known) begin
+      if (rise != last_core_rise) begin
         fail("clk_cfg rises apart from clk_core");
       end
-      if ($time - last_cfg_fall < 2 * CORE_HALF) begin
-        fail($sformatf("clk_cfg low for %0t only", $time - last_cfg_fall));
+      if (rise - last_cfg_fall < 3 * CORE_HALF) begin
+        fail($sformatf("clk_cfg low for %0t only", rise - last_cfg_fall));
       end
       if (!rst_cfg_n) begin
         if (core_edges_since_cfg_fall > 3) begin
           fail($sformatf("clk_cfg rises at core edge %0d of the configuration reset",
                          core_edges_since_cfg_fall));
         end
-      end else if (cfg_edges_since_release == 0 && core_edges_since_cfg_release != 6) begin
+      end else if (cfg_edges_since_release == 1 && core_edges_since_cfg_release != 6) begin
         fail($sformatf("clk_cfg starts %0d core edges after release", core_edges_since_cfg_release));
       end
     end
-    last_cfg_rise = $time;
+    last_cfg_rise = rise;
   end
 
+  // high for the first half of a core cycle
   always @(negedge clk_cfg) begin
-    if (monitored() && $time - last_cfg_rise != 2 * CORE_HALF) begin
+    if (monitored() && cfg_known && $time - last_cfg_rise != CORE_HALF) begin
       fail($sformatf("clk_cfg high for %0t", $time - last_cfg_rise));
     end
     last_cfg_fall = $time;
   end
 
+  // clk_cfg known, and in functional mode no phase shorter than the
+  // clk_core high phase, scrambled or not
+  time cfg_change_time;
+  int  cfg_pulses_scrambled;
+
+  always @(clk_cfg) begin
+    if (cfg_known) begin
+      if ($isunknown(clk_cfg)) begin
+        fail("clk_cfg unknown");
+      end else if (!scan_mode && $time - cfg_change_time < CORE_HALF) begin
+        fail($sformatf("clk_cfg %s for %0t only", clk_cfg ? "low" : "high", $time - cfg_change_time));
+      end
+      if (!scan_mode && scrambled && !clk_cfg) begin
+        cfg_pulses_scrambled++;
+      end
+    end
+    cfg_change_time = $time;
+  end
+
+  // An enable that changes close to a rising clk_core edge, inside the
+  // latch window of the clk_cfg gate, can shorten a clk_cfg pulse. The gate
+  // model has no such window, so the enable may change only in the time
+  // step of a rising clk_core edge, as a register output does.
+  always @(dut.u_gate_cfg.enable) begin
+    if (cfg_known && !scan_mode && $time != last_core_rise) begin
+      fail($sformatf("clk_cfg gate enable moves to %b %0t after a rising clk_core edge",
+                     dut.u_gate_cfg.enable, $time - last_core_rise));
+    end
+  end
+
   // Reset sequence of the interface, checked after each core edge once the
   // input was settled before its change and held at least four cycles.
   always @(posedge clk_core) begin
@@ -285,17 +335,17 @@ module pwe_clkctl_tb;
   // cfg_phase is high exactly in the core cycles that end on a clk_cfg rise
   always @(posedge clk_core) begin
     logic phase_before;
-    logic cfg_before;
     logic reset_before;
+    logic cfg_rose;
     phase_before = cfg_phase;
-    cfg_before   = clk_cfg;
     reset_before = !rst_cfg_n;
     #1;
+    cfg_rose = cfg_rise_time == $time - 1;
     if (monitored() && reset_before && phase_before) begin
       fail("cfg_phase high during the configuration reset");
-    end else if (monitored() && rst_cfg_n && phase_before != (!cfg_before && clk_cfg)) begin
-      fail($sformatf("cfg_phase %0b at a core edge where clk_cfg goes %0b to %0b",
-                     phase_before, cfg_before, clk_cfg));
+    end else if (monitored() && rst_cfg_n && phase_before != cfg_rose) begin
+      fail($sformatf("cfg_phase %0b at a core edge where clk_cfg %s", phase_before,
+                     cfg_rose ? "rises" : "stays low"));
     end
   end
 
@@ -372,6 +422,95 @@ module pwe_clkctl_tb;
     replay_rises = 0;
   endtask
 
+  // -------------------------------------------------------------------------
+  // Configuration reset against the clk_core edges
+  // -------------------------------------------------------------------------
+
+  localparam time NEAR_EDGE = 20;
+
+  // delay of a reset edge after a rising clk_core edge, in two of three
+  // cases within NEAR_EDGE of a rising edge on either side
+  function automatic time reset_offset();
+    case ($urandom_range(0, 2))
+      0:       return $urandom_range(1, NEAR_EDGE);
+      1:       return 2 * CORE_HALF - $urandom_range(1, NEAR_EDGE);
+      default: return $urandom_range(1, 2 * CORE_HALF - 1);
+    endcase
+  endfunction
+
+  // whether clk_cfg rose on the next rising clk_core edge, seen 1 ps after it
+  task automatic next_core_edge(output logic rose);
+    @(posedge clk_core);
+    #1;
+    rose = cfg_rise_time == $time - 1;
+  endtask
+
+  function automatic string edge_list(input logic [12:1] rises);
+    string list;
+    list = "";
+    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
+      if (rises[edge_number]) begin
+        list = {list, (list == "") ? "" : " ", $sformatf("%0d", edge_number)};
+      end
+    end
+    return (list == "") ? "none" : list;
+  endfunction
+
+  int near_covered [2][2];
+
+  // rst_cfg_n falls and rises at random delays from the rising clk_core
+  // edges. clk_cfg runs on through core edge 3 of the fall, does not rise
+  // again before the release, and rises first on core edge 6 of the
+  // release. The pulse and gate enable monitors run throughout.
+  task automatic reset_against_edges(input int trial);
+    logic        rose;
+    logic        rose_before;
+    logic [12:1] fall_rises;
+    logic [12:1] fall_expected;
+    logic [12:1] release_rises;
+    time         fall_offset;
+    time         release_offset;
+    int          low_edges;
+
+    core_cycles($urandom_range(4, 12));
+    next_core_edge(rose_before);
+    fall_offset = reset_offset();
+    #(fall_offset - 1);
+    rst_cfg_n = 1'b0;
+    if (fall_offset <= NEAR_EDGE) begin
+      near_covered[0][rose_before]++;
+    end else if (fall_offset >= 2 * CORE_HALF - NEAR_EDGE) begin
+      near_covered[1][rose_before]++;
+    end
+
+    fall_rises = '0;
+    low_edges  = $urandom_range(5, 10);
+    for (int edge_number = 1; edge_number <= low_edges; edge_number++) begin
+      next_core_edge(rose);
+      fall_rises[edge_number] = rose;
+    end
+    release_offset = reset_offset();
+    #(release_offset - 1);
+    rst_cfg_n = 1'b1;
+
+    release_rises = '0;
+    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
+      next_core_edge(rose);
+      release_rises[edge_number] = rose;
+    end
+
+    // clk_cfg keeps its phase up to the stop
+    fall_expected = rose_before ? 12'b010 : 12'b101;
+    if (fall_rises !== fall_expected) begin
+      fail($sformatf("trial %0d: fall %0t after a core edge, clk_cfg rises on core edges %s, expected %s",
+                     trial, fall_offset, edge_list(fall_rises), edge_list(fall_expected)));
+    end
+    if (release_rises !== 12'b1010_1010_0000) begin
+      fail($sformatf("trial %0d: release %0t after a core edge, clk_cfg rises on core edges %s, expected 6 8 10 12",
+                     trial, release_offset, edge_list(release_rises)));
+    end
+  endtask
+
   // -------------------------------------------------------------------------
   // Leaving shift mode
   // -------------------------------------------------------------------------
@@ -384,21 +523,23 @@ module pwe_clkctl_tb;
     #1000;
   endtask
 
-  // A shift leaves the scanned registers with arbitrary data, and the
-  // divider too, since it follows a scanned flip-flop on clk_scan. These
-  // are deposited with random values while the clocks are stopped at the
-  // end of the shift. The synchronizers are flushed by their inputs in
-  // shift mode, but the specification leaves them undefined as well, so
-  // some starts scramble them too.
+  // A shift leaves the scanned registers with arbitrary data, the phase
+  // flag among them, and the unscanned divider toggles on clk_scan for an
+  // unknown number of edges. These are deposited with random values while
+  // the clocks are stopped at the end of the shift. The latch of the clk_cfg
+  // gate needs no deposit: it is open while the core root is low and takes
+  // the enable before the first edge. The synchronizers are flushed by their
+  // inputs in shift mode, but the specification leaves them undefined as
+  // well, so some starts scramble them too.
   logic [28:0] deposit;
 
-  task automatic scramble_registers(input logic divider, input logic phase,
+  task automatic scramble_registers(input logic phase, input logic divider,
                                     input logic synchronizers);
     deposit    = 29'($urandom);
-    deposit[0] = divider;
-    deposit[1] = phase;
-    force dut.cfg_divider   = deposit[0];
-    force dut.phase_flag    = deposit[1];
+    deposit[0] = phase;
+    deposit[1] = divider;
+    force dut.phase_flag    = deposit[0];
+    force dut.cfg_divider   = deposit[1];
     force dut.core_lead_n   = deposit[2];
     force dut.core_ready    = deposit[3];
     force dut.cfg_lead_n    = deposit[4];
@@ -423,8 +564,8 @@ module pwe_clkctl_tb;
       force dut.u_rst_dmd.release_stage2       = deposit[28];
     end
     #1;
-    release dut.cfg_divider;
     release dut.phase_flag;
+    release dut.cfg_divider;
     release dut.core_lead_n;
     release dut.core_ready;
     release dut.cfg_lead_n;
@@ -451,7 +592,7 @@ module pwe_clkctl_tb;
   endtask
 
   // shift with the resets inactive, then back to functional mode
-  task automatic shift_and_leave(input logic divider, input logic phase,
+  task automatic shift_and_leave(input logic phase, input logic divider,
                                  input logic synchronizers);
     stop_clocks();
     scrambled  = 1'b1;
@@ -464,23 +605,108 @@ module pwe_clkctl_tb;
     scan_clock = 1'b1;
     repeat ($urandom_range(4, 16)) @(posedge clk_scan);
     stop_clocks();
-    scramble_registers(divider, phase, synchronizers);
+    scramble_registers(phase, divider, synchronizers);
     scan_mode = 1'b0;
     #1000;
     functional_clocks = 1'b1;
   endtask
 
+  // all four resets for the shortest pulse, as required after shift mode
+  task automatic reset_after_shift();
+    after_edge();
+    rst_core_n = 1'b0;
+    rst_cfg_n  = 1'b0;
+    rst_rx_n   = 1'b0;
+    rst_dmd_n  = 1'b0;
+    core_cycles(4);
+    #100;
+    scrambled  = 1'b0;
+    rst_core_n = 1'b1;
+    rst_cfg_n  = 1'b1;
+    rst_rx_n   = 1'b1;
+    rst_dmd_n  = 1'b1;
+    core_cycles(12);
+    #(4 * RX_HALF);
+  endtask
+
+  // every tree follows clk_scan, and the synchronized resets stay inactive
+  task automatic check_trees_on_scan(input int samples, input string what);
+    for (int sample = 0; sample < samples; sample++) begin
+      // sample away from the clk_scan edges
+      #($urandom_range(1, 3000));
+      if ($time % SCAN_HALF == 0) begin
+        #1;
+      end
+      if ({clk_aon, clk_ring, clk_replay, clk_cfg, clk_rx_tree, clk_dmd_tree} != {6{clk_scan}}) begin
+        fail($sformatf("%s: trees %b with clk_scan %b", what, {clk_aon, clk_ring, clk_replay, clk_cfg,
+                       clk_rx_tree, clk_dmd_tree}, clk_scan));
+      end
+      if (!(rst_core_sync_n && rst_cfg_sync_n && rst_rx_sync_n && rst_dmd_sync_n)) begin
+        fail($sformatf("%s: synchronized reset active in shift mode", what));
+      end
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Mode change with the clocks stopped
+  // -------------------------------------------------------------------------
+
+  int clock_moves;
+  bit clock_watch = 1'b0;
+
+  always @(clk_aon or clk_ring or clk_replay or clk_cfg or clk_rx_tree or clk_dmd_tree) begin
+    if (clock_watch) begin
+      clock_moves++;
+    end
+  end
+
+  // stop the running clock low right after an edge that leaves the clk_cfg
+  // gate enable at the wanted value
+  task automatic stop_with_enable(input logic enable);
+    if (scan_mode) begin
+      @(posedge clk_scan);
+      #100;
+      if (dut.u_gate_cfg.enable !== enable) begin
+        @(posedge clk_scan);
+        #100;
+      end
+    end else begin
+      @(posedge clk_core);
+      #100;
+      if (dut.u_gate_cfg.enable !== enable) begin
+        @(posedge clk_core);
+        #100;
+      end
+    end
+    stop_clocks();
+  endtask
+
+  // scan_mode changes while every clock port is low; no tree may move
+  task automatic quiet_mode_change(input logic mode, input string what);
+    if ({clk_core, clk_scan, clk_rx, clk_dmd} !== 4'b0) begin
+      fail($sformatf("%s: clock ports %b before the mode change", what,
+                     {clk_core, clk_scan, clk_rx, clk_dmd}));
+    end
+    clock_moves = 0;
+    clock_watch = 1'b1;
+    #500;
+    scan_mode = mode;
+    #1000;
+    clock_watch = 1'b0;
+    if (clock_moves != 0) begin
+      fail($sformatf("%s: %0d clock output changes with every clock port low", what, clock_moves));
+    end
+  endtask
+
   // core cycles that break the cfg_phase rule
   task automatic phase_misses(input int cycles, output int misses);
     logic phase_before;
-    logic cfg_before;
     misses = 0;
     repeat (cycles) begin
       @(posedge clk_core);
       phase_before = cfg_phase;
-      cfg_before   = clk_cfg;
       #1;
-      if (phase_before !== (!cfg_before && clk_cfg)) begin
+      if (phase_before !== (cfg_rise_time == $time - 1)) begin
         misses++;
       end
     end
@@ -495,7 +721,8 @@ module pwe_clkctl_tb;
   int order [4];
   int permutation;
   int cfg_before_reset;
-  int apart_starts;
+  int enable_covered [2][2];
+  int out_of_step;
 
   initial begin
     errors        = 0;
@@ -509,7 +736,6 @@ module pwe_clkctl_tb;
     rst_rx_n      = 1'b0;
     rst_dmd_n     = 1'b0;
     cfg_rises     = 0;
-    apart_starts  = 0;
 
     // power-on with every order of the four reset releases
     for (permutation = 0; permutation < 24; permutation++) begin
@@ -603,6 +829,22 @@ module pwe_clkctl_tb;
       end
     end
 
+    // configuration reset at random delays from the clk_core edges
+    near_covered = '{default: 0};
+    for (int trial = 0; trial < 64; trial++) begin
+      reset_against_edges(trial);
+    end
+    $display("configuration resets within %0t after a core edge: %0d, %0d before one: %0d, %0d (clk_cfg low, rose)",
+             NEAR_EDGE, near_covered[0][0], near_covered[0][1], near_covered[1][0], near_covered[1][1]);
+    for (int side = 0; side < 2; side++) begin
+      for (int rose = 0; rose < 2; rose++) begin
+        if (near_covered[side][rose] == 0) begin
+          fail($sformatf("no configuration reset falling just %s a core edge on which clk_cfg %s",
+                         side ? "before" : "after", rose ? "rose" : "stayed low"));
+        end
+      end
+    end
+
     // root gates
     ring_rises   = 0;
     replay_rises = 0;
@@ -648,46 +890,39 @@ module pwe_clkctl_tb;
       end
     end
 
-    // shift mode: every tree follows clk_scan, resets held inactive
-    after_edge();
+    // Shift mode, entered and left with every clock stopped. Every tree
+    // follows clk_scan from its first edge, and the resets are held inactive.
+    stop_clocks();
+    scrambled  = 1'b1;
     scan_mode  = 1'b1;
     rst_core_n = 1'b0;
     rst_cfg_n  = 1'b0;
     rst_rx_n   = 1'b0;
     rst_dmd_n  = 1'b0;
+    #1000;
+    scan_clock = 1'b1;
+    check_trees_on_scan(400, "shift mode");
 
-    // the gates take their test enable in the next low phase of the clock
-    @(negedge clk_scan);
-    #1;
-    for (int sample = 0; sample < 400; sample++) begin
-      // sample away from the clk_scan edges
-      #($urandom_range(1, 3000));
-      if ($time % SCAN_HALF == 0) begin
-        #1;
-      end
-      if ({clk_aon, clk_ring, clk_replay, clk_cfg, clk_rx_tree, clk_dmd_tree} != {6{clk_scan}}) begin
-        fail($sformatf("trees %b with clk_scan %b", {clk_aon, clk_ring, clk_replay, clk_cfg,
-                       clk_rx_tree, clk_dmd_tree}, clk_scan));
-      end
-      if (!(rst_core_sync_n && rst_cfg_sync_n && rst_rx_sync_n && rst_dmd_sync_n)) begin
-        fail("synchronized reset active in shift mode");
-      end
-    end
-
-    // Shift without the resets after it. Some scrambled starts must leave
-    // cfg_phase out of step with clk_cfg, which shows that the deposit
-    // reaches both.
+    // Shift without the resets after it. The divider and the phase flag are
+    // deposited apart, so about half of the starts leave cfg_phase out of
+    // step with clk_cfg. The pulse monitor checks clk_cfg meanwhile.
+    out_of_step          = 0;
+    cfg_pulses_scrambled = 0;
     for (int start = 0; start < 32; start++) begin
       int misses;
       shift_and_leave(start[0], start[1], 1'b0);
-      core_cycles(10);
-      phase_misses(32, misses);
+      phase_misses(42, misses);
       if (misses != 0) begin
-        apart_starts++;
+        out_of_step++;
       end
     end
-    if (apart_starts == 0) begin
-      fail("no scrambled start without the resets left cfg_phase out of step");
+    $display("shift exits without the resets: %0d of 32 out of step, %0d clk_cfg pulses", out_of_step,
+             cfg_pulses_scrambled);
+    if (out_of_step == 0) begin
+      fail("no shift exit without the resets left cfg_phase out of step");
+    end
+    if (cfg_pulses_scrambled == 0) begin
+      fail("no clk_cfg pulse after the shift exits without the resets");
     end
 
     // shift, then all four resets for the shortest pulse
@@ -751,6 +986,66 @@ module pwe_clkctl_tb;
       check_all_released($sformatf("after the reset that follows shift start %0d", start));
     end
 
+    // Mode changes with every clock port low, both ways, from both values
+    // of the clk_cfg gate enable and with the gates of both branches open or
+    // shut. The enable is set by the edge at which the running clock stops.
+    enable_covered = '{default: 0};
+    for (int start = 0; start < 16; start++) begin
+      string what;
+      logic  enable;
+      ring_wake     = start[2];
+      replay_wake   = start[3];
+      replay_active = start[3];
+      stop_with_enable(start[0]);
+      enable = dut.u_gate_cfg.enable;
+      enable_covered[0][enable]++;
+      what = $sformatf("start %0d, entry with the clk_cfg gate enable %b", start, enable);
+      scrambled = 1'b1;
+      quiet_mode_change(1'b1, what);
+      scan_clock = 1'b1;
+      repeat ($urandom_range(4, 16)) @(posedge clk_scan);
+      stop_with_enable(start[1]);
+      enable = dut.u_gate_cfg.enable;
+      enable_covered[1][enable]++;
+      what = $sformatf("start %0d, exit with the clk_cfg gate enable %b", start, enable);
+      quiet_mode_change(1'b0, what);
+      functional_clocks = 1'b1;
+      reset_after_shift();
+      check_all_released($sformatf("after mode change start %0d", start));
+    end
+    ring_wake     = 1'b0;
+    replay_wake   = 1'b0;
+    replay_active = 1'b0;
+    for (int mode = 0; mode < 2; mode++) begin
+      for (int enable = 0; enable < 2; enable++) begin
+        if (enable_covered[mode][enable] == 0) begin
+          fail($sformatf("no mode change %s shift mode with the clk_cfg gate enable %0d",
+                         mode ? "out of" : "into", enable));
+        end
+      end
+    end
+
+    // ----------------------------------------------------------------------
+    // Hot entry into shift mode
+    // ----------------------------------------------------------------------
+
+    // This run breaks the mode-change rule on purpose: scan_mode rises with
+    // clk_core and clk_scan running. It checks only that every tree has
+    // settled on clk_scan from the next low phase of clk_scan, because the
+    // gates take their test enable while their clock is low. Runt pulses
+    // at the change are not checked, since the rule exists to avoid them.
+    scan_clock = 1'b1;
+    after_edge();
+    scan_mode  = 1'b1;
+    scrambled  = 1'b1;
+    rst_core_n = 1'b0;
+    rst_cfg_n  = 1'b0;
+    rst_rx_n   = 1'b0;
+    rst_dmd_n  = 1'b0;
+    @(negedge clk_scan);
+    #1;
+    check_trees_on_scan(400, "hot entry");
+
     if (errors == 0) begin
       $display("UNIT PASS");
     end else begin
