.. ===========================================================================
.. integration.rst : notes for the modem top
.. ===========================================================================

==================================
Embroidery-PWE integration notes
==================================

1. Block
========

``pwe`` is one flat hard block in ASAP7, 340.254 um wide and 228.150 um
high, with 404 signal port bits on its four edges and its supply on an M9
mesh. It holds 38 of the kit's fake memories. The ports, registers and
link behaviour are specified in the interface document, the clocks and
resets in the specification, section 7, and the modes in its section 8.

These notes are for release 1.2, a new full layout of the 1.1 RTL with
clock gates on the ring memories and the clk_cfg registers, a threshold
recovery after routing, and a gate that takes ``ho_valid`` low with
``rst_dmd_n`` (section 12). Figures below name the run they come from.
Run 48 first built the layout of release 1.2 and was signed off; run 50,
the release run from a clean checkout, wrote the same DEF, and its views
were written and read back by ``make views`` in its build. The pins, their
order and the outline are those of 1.0 and 1.1. Release 1.2's first cut
(run 40) is not for integration: its ``ho_valid`` fell through untimed
reset paths (section 12).

2. Pins
=======

Every signal pin is a 0.024 um by 0.084 um shape on the block's edge. The
pins by side and layer are listed below, with their span along the edge
measured from the block's origin (abstract of run 26; the abstract of
run 50 has the same pins).

=====  =====  ===========================================================  ======  =================
Side   Layer  Ports                                                        Bits    Span (um)
=====  =====  ===========================================================  ======  =================
west   M4     ``rx_data``, ``rx_valid``, ``rx_last``, ``clk_rx``,          132     y 117.60 to 140.18
              ``rst_rx_n``
east   M4     ``ho_data``, ``ho_valid``, ``ho_first``, ``ho_last``,        134     y 26.21 to 214.30
              ``ho_ready``, ``clk_dmd``, ``rst_dmd_n``
north  M5     ``axi_*``, ``cfg_irq``, ``cfg_phase``, ``clk_core``,         111     x 232.90 to 269.21
              ``rst_core_n``, ``rst_cfg_n``
south  M5     ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``,       27      x 67.20 to 330.26
              ``clk_scan``
=====  =====  ===========================================================  ======  =================

3. Supply and drop
==================

``VDD`` and ``VSS`` are the block's M9 straps. Each net has 16 straps,
1.6 um wide, 21.6 um apart and 223.848 um long (y 2.151 to 225.999 um).
The first ``VSS`` strap starts at x 3.36 um and the first ``VDD`` strap
at x 6.56 um. The top feeds them from above, from the pad layer through
V9. The block's drop below was measured with every strap fed along its
whole length, so feed points spaced further apart fall to the top's
share.

The static drop limit is shared between the levels, because their drops
add. The block takes the share listed below, measured from its M9 straps
to its cells with every ring macro active. The memories have
typical-only views, so their power and the drop are estimates.

==================================  ==========  ==========  ====================================
Figure                              1.1         Run 50      Limit or goal
==================================  ==========  ==========  ====================================
Block drop, ``VDD``                 1.68%       1.67%       3% of the supply (the block's share)
Block drop, ``VSS``                 1.65%       1.64%       3% of the supply (the block's share)
Power, workload at TT               106.54 mW   93.82 mW    not above 1.1's
Power of the memories, workload     95.3 mW     83.3 mW
at TT
DRX capture at TT, cells and        7.94 mW     5.98 mW     6.35 mW
memories
Standard cells, DRX capture at TT   1.55 mW     1.00 mW     1.24 mW, and 15% of replay
                                                            (57.20 mW in 1.2; 1.75%)
Memories, DRX capture at TT         6.39 mW     4.98 mW
Memory leakage, 38 memories         4.90 mW     4.90 mW
==================================  ==========  ==========  ====================================

The 1.1 figures are those of run 26 for the drop and of run 38 for
power. Most of the memories' fall in capture comes from the ring memory
gates, which stop the clock of the 17 ring memories that a sample does
not write. The fake memories' Liberty views charge clock energy on every
clock edge whatever the chip enable, so a compiled memory that gates its
own clock would gain less from them. The capture figures assume an idle
AXI4-Lite port and a running clk_dmd. Each access of a polling master
opens the port bank for its cycles, and clk_dmd's tree and registers take
0.42 mW of the standard cells' 1.00 mW.

The top's own drop, from its supply to the M9 straps, must stay within
the modem's budget less the block's 3%.

4. Routing over the block
=========================

Signals inside the block route on M1 to M7 (run 26 uses M2 to M7), and
M8 and M9 carry the mesh. The abstract blocks every layer from M1 to M9
over the whole block, so the top routes no signal across it. The pad
layer above M9 is free, and the top reaches the supply straps from there.

5. Clocks
=========

The top provides four clocks. ``clk_cfg`` is made inside the block by a
clock gate on the ``clk_core`` root that passes every other clk_core
cycle. It rises with every other rising clk_core edge, on the edge that
ends a clk_core cycle with ``cfg_phase`` high, and is high for the first
half of the clk_core cycle that follows, a quarter of its period. It never
appears at the block's pins.

==========  ============  ====================================================
Port        Period        Source and use
==========  ============  ====================================================
clk_core    709.22 ps     modem PLL; stops only with the whole block
clk_rx      32,552.08 ps  front end, asynchronous to clk_core
clk_dmd     1,017.25 ps   demodulator, asynchronous to clk_core; any period
                          of 1,017.25 ps or more (through a core reset, see
                          the interface document, section 6.5)
clk_scan    10,000 ps     tester, shift mode only
==========  ============  ====================================================

Every port budget counts from the mean clock arrival at the block's
registers. The top must therefore clock its own registers that exchange
data with the block at the mean insertion delay below after the clock
edge at the block's clock pin, and balance the block's clock pins as
sinks of that insertion. The insertion counts from the block's clock pin,
root mux and gates included, with the sign-off's driver (BUFx4) ahead of
the pin. The clock report of run 50 gives these figures, in ps. The range
and skew cover every flip-flop and memory clock pin of the domain, and the
mean is that of the flip-flops.

======  ========  ================  =========  =========
Corner  Clock     Insertion range   Mean       Skew
======  ========  ================  =========  =========
SS      clk_core  321.5 to 377.8    338.0      56.2
SS      clk_cfg   334.6 to 341.2    339.0      6.6
SS      clk_rx    116.8 to 123.5    122.9      6.7
SS      clk_dmd   170.1 to 171.8    171.0      1.7
TT      clk_core  240.8 to 290.4    251.8      49.6
TT      clk_cfg   250.1 to 255.8    253.3      5.7
TT      clk_rx    83.5 to 88.7      88.2       5.2
TT      clk_dmd   127.2 to 129.6    128.7      2.4
FF      clk_core  196.1 to 245.2    206.6      49.1
FF      clk_cfg   203.8 to 209.9    207.2      6.1
FF      clk_rx    65.7 to 70.0      69.5       4.4
FF      clk_dmd   104.0 to 107.5    106.3      3.6
======  ========  ================  =========  =========

The clk_cfg figures count from the ``clk_core`` pin, through the clock
gates. The timing views give the shortest and longest clock path into the
block instead of the mean. The shortest ``clk_core`` path of the SS view
ends at the root of the tree, among the root clock gates, which are no
sinks to balance against. The earliest sink at SS is reached at 321.5 ps,
and the latest are two ring memories' clock pins, 377.3 and 377.8 ps;
each ring memory's clock gate stands beside the memory (specification,
section 7.2).

In shift mode ``clk_scan`` reaches the registers at the ports at a mean
of 657.6 ps at SS, 463.7 ps at TT and 356.8 ps at FF (sign-off report of
run 50).

6. AXI4-Lite master and cfg_phase
=================================

The AXI4-Lite slave runs on clk_cfg. The master runs on clk_core and
takes the phase from ``cfg_phase``, which is high in the clk_core cycle
that ends on a rising clk_cfg edge. The master launches and samples the
AXI4-Lite signals only on the clk_core edges that end a cycle with
``cfg_phase`` high, so each transfer between master and block has two
clk_core periods (one clk_cfg period) and the 780 ps budget counts from
those edges. The block uses only the rising edge of clk_cfg for its
registers, so its 25% duty needs nothing of the master.

The timing views relate the AXI4-Lite pins and ``cfg_irq`` to
``clk_core``. Against the views, the top must time the paths between the
master and these pins as two-cycle paths on clk_core (setup multicycle 2,
hold multicycle 1). With the netlist and the written constraints, clk_cfg
is defined inside the block and no exception is needed. ``cfg_phase``
itself is an ordinary clk_core output with a budget of 40% of clk_core.
``cfg_phase`` is low from the fall of ``rst_cfg_n`` until the clk_core
cycle that ends on the sixth rising clk_core edge after its rise, so the
master must not count phases through a configuration reset. What
``cfg_phase`` and clk_cfg do during that reset is given in the interface
document, section 6.

7. Resets and modes
===================

The four resets ``rst_core_n``, ``rst_cfg_n``, ``rst_rx_n`` and
``rst_dmd_n`` are active low. ``rst_rx_n`` and ``rst_dmd_n`` act at once
and are released through synchronizers on their own clocks.
``rst_core_n`` and ``rst_cfg_n`` are requests that the block synchronizes
on the ungated clk_core before they act. Each must be held low for at
least four clk_core cycles while clk_core runs, at power-on as well,
because a shorter pulse or one while clk_core is stopped can be missed or
take effect in part. What each reset does alone, and the clk_core edges
of each step, are specified in the interface document, section 6.

In release 1.1 a core reset acts inside the block six clk_core cycles
later than in 1.0 (edge 9 of the fall instead of 3) and is released six
cycles later (edge 11 of the rise instead of 5). clk_dmd must keep running
through a core reset with a period of at most 1.16 ns, or be stopped from
before the reset until after its release, so that the hand-off's clk_dmd
side is isolated before the reset reaches it.

The reset inputs have no port budget. Inside the block each runs to its
synchronizer within one clk_core period (709.22 ps), and they have no hold
check, since their release is synchronized. In release 1.2,
``rst_dmd_n`` also gates ``ho_valid`` through one gate, so that ``ho_valid`` is low within 300 ps
of ``rst_dmd_n`` falling at the pins (specification, section 7.4). From release 1.3 a
reset synchronizer of its own keeps ``ho_valid`` low after a short pulse until the clk_dmd
logic has left reset. The
timing views carry this arc from port to port, and the top must not
count on ``ho_valid`` changing only on clk_dmd edges while ``rst_dmd_n``
falls.

The modes are set by two static pins, listed below with what the top
must hold in each.

=====  ===============  =============  ==========================================================
Mode   ``scan_mode``    ``scan_en``    The top holds
=====  ===============  =============  ==========================================================
func   0                0              both pins low, ``clk_scan`` held low
shift  1                1              both pins high, ``clk_scan`` at 100 MHz or less, the
                                       functional inputs steady
=====  ===============  =============  ==========================================================

The mode pins change only while every clock port is low and has been for
at least 1 ns. In shift mode the four root muxes pass ``clk_scan`` to
every tree and the synchronized resets are held inactive inside the
block, so the functional clocks and resets have no effect. Shift mode
leaves every register and memory undefined, so all four resets must be
asserted for the minimum pulse above before the block is used again
(the specification, section 8).

8. Scan
=======

Twelve chains run from ``scan_in[11:0]`` to ``scan_out[11:0]`` on the
south edge. Every flip-flop is on a chain but the 44 synchronizer stages.
The chains of run 50 are listed below.

==============================  ====================================================
Figure                          Run 50
==============================  ====================================================
Chains                          12, 13,854 flip-flops, of 1,155 (chains 0 to 5)
                                and 1,154 flip-flops
Lockup latches                  2 (chain 0, clk_rx to clk_core; chain 11, clk_core
                                to clk_dmd)
Chain polarity                  chains 0 to 5 invert from ``scan_in`` to
                                ``scan_out``
Shift-mode delay chains         21 and 10 delay buffers on the clk_rx and clk_dmd
                                trees, which take their median insertion to
                                1,077.1 and 882.7 ps against 830.0 ps on clk_core
                                (clock tree stage estimate); the clk_cfg tree
                                takes clk_scan through the clk_core root and the
                                open gate; 15 delay buffers on the ``scan_in``
                                ports' own branches ahead of the scan muxes
Shift hold, SS and FF           +27.3 and +9.95 ps with the block's constraints,
                                +21.3 and +0.92 ps with the written ones (views
                                read-back)
Shift simulation                12 chains, three patterns each, no mismatch
==============================  ====================================================

Chain 11 ends on a hand-off output register, so ``scan_out[11]`` toggles
with ``ho_data`` in functional mode. The top must not use any
``scan_out`` in functional mode.

9. Port budgets
===============

The budgets of the specification are listed below. Each counts from the
mean clock arrival at the block's registers (section 5), and every
minimum delay is 0.

=========  ==================  ========  ==================  ==================
Interface  Ports               Clock     Input delay (max)   Output delay (max)
=========  ==================  ========  ==================  ==================
rx\_       samples             clk_rx    16,300 ps (50%)
ho\_       hand-off link       clk_dmd   400 ps (40%)        400 ps (40%)
axi\_      AXI4-Lite           clk_cfg   780 ps (55%)        780 ps (55%)
cfg_irq    interrupt           clk_cfg                       567.4 ps (40%)
cfg_phase  divider phase       clk_core                      283.7 ps (40%)
scan\_     chains, func mode   clk_core  283.7 ps (40%)      283.7 ps (40%)
scan\_     chains, shift mode  clk_scan  4,000 ps (40%)      4,000 ps (40%)
=========  ==================  ========  ==================  ==================

The block's own timing at its ports is listed below, with every port
delay at zero against the clock at the block's pin (views read-back of
run 50, in ps). Setup and hold are the times before and after the clock
edge for which an input must be stable. Both are largest at SS, where the
block's clock path is longest, and hold is given at FF as well. The
clock-to-output figures are the latest at SS and the earliest at FF. The
AXI4-Lite and ``cfg_`` figures count from a ``clk_core`` edge.

=========  ========  ========  ========  ===================  ===================
Interface  Setup     Hold      Hold      Clock-to-output      Clock-to-output
           SS        SS        FF        longest, SS          shortest, FF
=========  ========  ========  ========  ===================  ===================
rx\_       215.7     63.4      45.0
ho\_       389.1     69.2      60.6      434.7                154.4
axi\_      218.9     242.7     162.6     631.5                242.7
cfg\_                                    583.1                260.0
=========  ========  ========  ========  ===================  ===================

10. Views
=========

``make views`` writes the views below into ``build/pwe/views`` from the
final layout and reads every one of them back (``make views-check`` runs
the read-back alone). Each timing view and each set of constraints is
written in a session with that corner alone loaded.

====================  ==================================  ===========================================
View                  Files                               Estimated or left out
====================  ==================================  ===========================================
Layout                ``pwe.gds``                         the 38 memories are empty cells, since the
                                                          kit's fake memories have no layout
Abstract              ``pwe.lef``                         antenna figures of the pins
Netlist               ``pwe.v``                           none
Timing, func mode     ``pwe_ss.lib``, ``pwe_tt.lib``,     memory timing, from typical-only views with
                      ``pwe_ff.lib``                      a 10% derate at every corner
Parasitics            ``pwe_ss.spef``, ``pwe_tt.spef``,   the kit has one set of extraction rules,
                      ``pwe_ff.spef``                     so the three carry the same wires
Constraints           ``pwe_func_{ss,tt,ff}.sdc``,        none
                      ``pwe_shift_{ss,tt,ff}.sdc``
====================  ==================================  ===========================================

The timing views hold setup and hold checks with the block's derates
already in them, but their delay arcs carry no derate. The top must
derate the block's instance by 5% early and late, as it does every cell.
Without the derate, the views make the outputs at SS up to 29.3 ps
faster at their latest and up to 23.7 ps slower at their earliest than
they are, which is optimistic for both setup and hold at the top. With
it, they stay within 0.9 ps of the block's own timing at SS and 0.5 ps at
FF (views read-back of run 50). Setup and hold at the inputs match the
block within 0.1 ps without any derate.

The constraints are written from the block's own, one file for each mode
and corner, with every port delay as a number and no file read from
outside. A port delay counts from the clock edge at the block's clock
pin and includes the block's insertion at that corner. Delays against
clk_cfg count from its edge at the clock gate's output
(``u_clkctl.u_gate_cfg.u_cell/GCLK``), where it is defined. The driving cells and
loads are those of the block's sign-off, for the top to replace. Inputs
time exactly as with the block's own constraints. Outputs time up to
78.0 ps more pessimistically (``scan_out`` hold in shift mode at SS, and
63.4 ps for the AXI4-Lite outputs there; views read-back of run 50),
within 10% of the longest clock path of that mode and corner, because a number
cannot take the credit for the clock path that an output register shares
with the register that the block's own constraints count from.

11. Changes in release 1.3, not yet released
============================================

Main carries the changes of release 1.3. Its layout of run 58 (commit
``9ec11f1``) is signed off in a working build, but no release run, views
or tag of it exist (README). The changes are listed here so that the top
can plan for them, and no figure of this section is a release figure.

* In shift mode no memory is read or written, whatever the chains hold.
  The memories keep their contents through shift mode, and the four
  resets after it do not clear them (interface document, section 6.6). A
  test program that relied on memory traffic in shift mode would find
  none, and the memories' address and data pins are not timed in shift
  mode.
* The block carries 72 groups of spare cells (``spare_*``, 16 cells each,
  1% of the standard-cell area) for metal-only changes. They are placed
  and fixed, their inputs are tied and their flip-flops' clocks are tied
  low, so they add leakage only. They are on no scan chain.
* After a ``rst_dmd_n`` pulse of any length, ``ho_valid`` stays low until
  the clk_dmd logic has left reset (specification, section 7.4). It
  still falls within 300 ps of the pin.
* A receive reset no longer clears the sample register. A word on the
  first clk_rx edge after ``rst_rx_n`` falls may still be taken, and
  words are taken again from the fifth clk_rx edge after it rises, or the
  sixth (interface document, section 6.5). A front end that starts a
  burst sooner after its reset loses the first words.
* The sample register's 130 flip-flops are now on the scan chains, so
  the chains hold 13,858 flip-flops and chain 0 starts in the clk_rx
  domain. In functional mode ``scan_in[0]`` is bounded to one clk_rx
  period into it and has no hold check.
* The memories' setup and hold checks carry their 10% derate in both
  modes, so their pins' timing in the views is 5 ps tighter.
* The ports, their order, the outline and the supply straps are those of
  1.2. The clock insertion and the shift-mode clock arrivals change with
  the new tree (run 58: clk_core's flip-flop mean at SS 315.1 ps in the
  clock report, 338.0 ps in 1.2, and the clk_rx shift-mode chain gone),
  so views of 1.2 will not fit 1.3.

12. Changes from release 1.1
============================

Release 1.2 is a new layout of the 1.1 RTL with 21 more clock gates
(specification, section 7.5), a threshold recovery after routing, and a
gate on ``ho_valid``. The ports, their timing against the interface
document, the pins, their order, the outline and the supply straps are
those of 1.1. For the top the changes are these:

* Power in DRX capture falls from 7.94 to 5.98 mW and the workload power
  from 106.54 to 93.82 mW at TT (section 3).
* The clock insertion and the block's own port timing change with the new
  tree (sections 5 and 9): clk_core's mean at SS is 338.0 ps against
  316.3 ps, and clk_rx's is 122.9 ps against 235.4 ps. The top balances
  against the figures of section 5, and views of 1.1 do not fit 1.2.
* ``ho_valid`` falls within 300 ps of ``rst_dmd_n`` through a gate on the
  port, where 1.1 let it fall through the output register's own reset
  (section 7); the timing views carry an arc from ``rst_dmd_n`` to
  ``ho_valid``.
* Every flip-flop but the synchronizer stages is on the twelve chains, so
  the chains are as long as in 1.1 but hold other flip-flops, with two
  lockup latches against three. The shift-mode delay chains and the
  ``scan_in`` delays are those of section 8.
* An AXI4-Lite access, an event and ``cfg_irq`` keep their cycles; the
  gated banks open for them (interface document).

The first cut of 1.2 (run 40, commit ``ac106e4``) had the same ports and
pins, but no gate on ``ho_valid``, other clock figures and other views,
and is not for integration.

12.1 Changes from release 1.0 to 1.1
------------------------------------

Release 1.1 changes the source of clk_cfg and the core reset's sequence.
The pins, their order, the outline, the supply and the routing over the
block are those of 1.0. For the top the changes are these:

* clk_cfg is defined at ``u_clkctl.u_gate_cfg.u_cell/GCLK`` instead of
  ``u_clkctl.u_div_buf/Y``, and the written constraints of 1.1 count the
  clk_cfg port delays from there. Constraints written for 1.0 do not fit
  the 1.1 netlist.
* clk_cfg is high for a quarter of its period instead of half. Its rising
  edges, and so ``cfg_phase`` and the AXI4-Lite timing against clk_core,
  are unchanged.
* Every clk_core branch arrives about 10 ps later at SS (5 ps at FF),
  because the gate loads the root net, and clk_cfg about 6 ps later at SS.
  The top balances against the figures of section 5.
* In shift mode the clk_cfg tree takes clk_scan through the clk_core root.
* The registers take core values on the same clk_cfg edges as in 1.0; the
  interface document, section 4.1, now states them.
* A core reset acts six clk_core cycles later and is released six cycles
  later (interface document, section 6.2), and the AXI4-Lite port sees the
  core in reset for three more clk_cfg edges after the release (section
  6.3). clk_dmd must run through a core reset, or stay stopped through it
  (section 7).

