.. ===========================================================================
.. 2026-12-22-closure.rst : shift hold, slew, skew and setup after routing
.. ===========================================================================

===============================================
Shift hold, slew, skew and setup after routing
===============================================

1. Runs
=======

Runs 20 to 25 took the frozen one-lane netlist, with the estimator's
sequence tables defined in full, through the flow to GDS with eight
threads, one change at a time. Each run took 1.5 to 3 minutes. The
sign-off command's slack and electrical checks ran on runs 24 and 25
(``signoff run signoff/pwe.toml --only slack,electrical``, about four
minutes each). The starting point is the last whole sign-off (run 19), which
failed shift-mode hold at -186.6 ps and slew on 24 pins, with a clk_core
skew of 64.0 ps at SS.

2. Shift-mode hold
==================

In shift mode clk_scan drives all four trees. On the layout of run 19 the
medians of their register arrivals at SS, from the ``clk_scan`` port, were
440 ps for clk_core, 279 ps for clk_cfg, 251 ps for clk_rx and 307 ps
for clk_dmd, so the clk_rx sample register launched the ring memories'
write data about 190 ps before the memories were clocked. The hold repair
after the tree was undone by the later functional repair, which
rebuffered nets that are false for hold in functional mode.

The fix has three parts. ``flow/shift_hold.tcl`` now puts delay-buffer
chains on the scan branches into the clk_cfg, clk_rx and clk_dmd muxes,
ahead of the muxes. In run 20 each chain stopped at the clk_core median.
The routed repair then had to pad the sample register's paths by about
140 ps at SS, and the functional crossing bound on those paths (709 ps)
was left with 123 ps. From run 21 on, each chain also grows while every
buffer lowers the total shift-mode hold miss. That put clk_rx 250 ps after
the clk_core median and cut the total miss at the placed tree from 103.3
ns to 0.2 ns (run 25), before any hold buffer.

::

   shift_hold: core tree median 547.8 ps, hold TNS -103277.3 ps
   shift_hold: cfg  tree median 342.0 -> 566.9 ps with 9 delay buffers, hold TNS -100806.4 ps
   shift_hold: rx   tree median 378.8 -> 798.6 ps with 17 delay buffers, hold TNS -6781.3 ps
   shift_hold: dmd  tree median 377.2 -> 577.8 ps with 8 delay buffers, hold TNS -212.2 ps
   shift_hold: 138 hold buffers added

Last, a new ``eco`` stage repairs the routed and extracted database, and no
repair runs after it.

3. Slew
=======

Of the 24 pins over 320 ps, 18 lay on two nets. One was the ``scan_mode``
port buffer, a BUFx2 added after the tree, which drove the four mux
selects, the two gate test enables and seven other pins over 213 um. The
other was an INVx1 of ``scan_mode`` that drove five pins over 181 um. Both
nets are constant under the functional constraints' case analysis, so
the stock repair passed over them, while sign-off checks their slew in
functional mode all the same. The other six pins were long repair nets
with 0.6 to 1.9 ps to go. Placement repair (``flow/place_repair.tcl``) and
the routed ``design`` round of the eco stage now lift the case analysis on
``scan_mode`` and ``scan_en`` for the repair of slew and capacitance.

4. clk_core skew
================

The tree builder balances the two gated branches of clk_core only
coarsely. On run 19 the ring branch's registers came 25 ps after the replay
branch's at SS, and the replay memories led by up to 28 ps, which set the
64.0 ps of skew. ``flow/cts_repair.tcl`` now adds buffers between the
earlier branch's gate and its tree until the two means agree within half a
buffer. In run 25 that took one BUFx12f on the replay branch.

5. Setup
========

The worst setup paths within 20 ps of zero after runs 21 and 22 were all of
one class, the copy of the configuration into ``u_sequencer.cfg`` at the arm,
from ``u_regs.win_q`` on clk_cfg through 13 levels of window selection. Each
endpoint also carried two to four hold buffers (70 to 137 ps at SS), which
the functional hold repair after the tree had added, with placement
estimates, for paths into the same D pin. On the routed and extracted
database these endpoints met hold at FF with 105 to 119 ps of slack. The
routed ``setup`` round of the eco stage now resizes the cells of failing
paths only (``-few_cells``), and it keeps every hold buffer and leaves the
trees as they are. Without ``-few_cells`` (run 23) the same round resized
22,765 cells and routed 45,496 nets again. With it (run 24) it resized 83
cells.

6. Results
==========

The figures below are from the flow's final report (setup WNS at the slow
corner, hold at the fast one) and, where marked, from the sign-off checks.

====  ===========================================  =========  =========  =========  ===================
Run   Change                                       WNS (ps)   Hold (ps)  Skew SS    Sign-off slack and
                                                                         (ps)       electrical
====  ===========================================  =========  =========  =========  ===================
19    last whole sign-off                          +5.3       +6.4       64.0       hold/shift -186.6,
                                                                                    24 slew pins
20    scan delay chains to the core median, eco    -2.3       +6.8       n/a        not run
21    chains sized by hold miss                    -7.0       +7.9       56.0       not run
22    functional hold with the fast corner alone   -7.2       +7.2       n/a        not run
23    routed setup round                           +18.2      +6.5       n/a        not run
24    routed setup round on failing paths only     +7.3       +7.2       n/a        setup +12.9,
                                                                                    hold +6.8, pass
25    gated branches balanced                      +11.3      +7.7       48.5       setup +18.6,
                                                                                    hold +6.8, pass
====  ===========================================  =========  =========  =========  ===================

Run 20's final report gave -140.8 ps in the ``path delay`` group. That
figure is not real. The constraints that the flow writes out lose the
``-ignore_clock_latency`` of the crossing bounds, so the report added the
clk_rx tree to those paths. The same path read with ``constraints/func.sdc``
met with 123 ps, so the row gives the clk_core group instead. The skew
column is from ``scripts/clock_report.tcl`` on the extracted layout, run
only where marked. In run 25 clk_core spans 48.5 ps at SS, 41.2 at TT and 41.5
at FF. The memories lead the registers' mean by at most 24.6 ps at SS, and
the latest sink arrives 360.0 ps after the port. Hold buffers take 1.23%
of the standard-cell area and SLVT cells 7.84% of the cells.

The sign-off runs failed only on the pending rows for shift-mode hold and
slew, which found nothing left to cover. These runs did not include the
reset-isolation RTL of review case S5, so the released layout is a new run.
The routed eco rounds report a hold slack before their repair that is 10 to
20 ps worse than after it, even when they change nothing. The final report
and sign-off agree with the figure after, and this was not looked into
further.
