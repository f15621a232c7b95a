.. ===========================================================================
.. 2026-12-22-divider-path.rst : clk_core insertion set by the divider path
.. ===========================================================================

==========================================
clk_core insertion set by the divider path
==========================================

1. Run
======

The RTL of the repository at one lane (``LANES = 1``) was synthesized from a
file list of its own, since design.json did not exist yet, and taken through the
flow to GDS. Synthesis gave 78,892 cells and 38 memories. The floorplan script
expects 46 memories and stops, so these runs used a copy of it that leaves the
empty lane-1 slots out and puts the register-file columns on the phases of
``2026-12-22-memory-pin-column``. All figures are estimates, because the memories
have typical views only.

2. Failure
==========

The first run reached GDS, but clk_core arrived at its latest sink 404.6 ps
after the clock port at SS, over the 380 ps limit. The tree builder put three
buffers ahead of the replay gate and six ahead of the ring gate. The cause was
clk_cfg, to which the tree builder balances the clk_core branches: its path
from the port through the divider flip-flop to the start of its own tree took
206 ps, 100 ps of it in the divider's clock-to-output delay (an RVT
DFFASRHQNx1) and 17 ps in an INVxp33 behind it.

::

   u_clkctl.cfg_divider$_DFF_PP0_/QN (DFFASRHQNx1_ASAP7_75t_R)   100.66  1578.60
   clkbuf_0__013831_/Y (BUFx16f_ASAP7_75t_SL)                      27.03  1605.64
   _095232_/Y (INVxp33_ASAP7_75t_R)                                17.33  1622.96
   u_clkctl.u_div_buf/Y (BUFx2_ASAP7_75t_R)                        27.89  1650.85
   u_clkctl.u_mux_cfg.u_cell/Y (AO22x2_ASAP7_75t_R)                34.28  1685.14

The cfg_phase output, which the divider launches, then missed hold by 61 ps at
FF, because the divider's clock came 328 ps before the last register.

3. Fix
======

``flow/cts_prepare.tcl`` now takes the divider flip-flop to SLVT and the
inverters between it and the divider buffer to INVx3 SLVT before the tree is
built. A strong buffer feeding both root gates straight from the mux was tried
first and changed nothing (estimated latency 400 to 409 ps), so it was dropped.
The table below lists the runs at SS, measured on the routed and extracted
layout without derates.

=============================  ==============  ==============  =====================
Figure                         First run       Fix             Fix, columns on phase
=============================  ==============  ==============  =====================
clk_core insertion, max (ps)   404.6           355.7           349.1
clk_core skew, all sinks (ps)  59.5            51.9            54.5
clk_cfg insertion (ps)         379.6 to 384.7  328.5 to 334.2  314.6 to 318.8
memory lead, replay (ps)       6.4 to 28.2     5.8 to 27.4     -1.7 to 28.4
memory lead, ring (ps)         -12.7 to 20.7   -14.4 to 18.7   -9.9 to 19.9
setup WNS, slow (ps)           -4.0            10.0            -2.0
setup TNS (ps)                 -25.6           0.0             -2.0
hold WNS, fast (ps)            -61.0           8.1             4.9
hold buffers, % of cell area   1.31            0.58            1.14
router markers                 402             402             0
=============================  ==============  ==============  =====================

The clk_core skew leaves out the divider flip-flop, which the tree clocks about
250 ps early so that clk_cfg can start from it. The markers of the first two
runs all lay at the east-facing register-file column at x = 252.396 um (site
index k mod 8 = 2). Moving it to k mod 8 = 0 cleared them, so east-facing
register files want k mod 8 = 0 or 4.

4. Skew bound
=============

With the divider fixed, the tree builder's skew bound was tightened from 25 to
20 ps. On the RTL the clk_core skew fell from 54.5 to 53.2 ps at SS, setup
ended at +2.6 ps and hold at +7.0 ps at FF, and ``make route-checks`` passed. On
the stub the skew rose from 60.4 to 63.5 ps, because the memories' lead spread
more. The bound of 20 ps is kept, and the spread of the memory lead is the next
thing to tighten.

5. Not checked
==============

Shift mode, sign-off's own timing and the drop analysis were not run on these
layouts. The floorplan script of the repository still places 46 slots and the
register files on the old phases.
