.. ===========================================================================
.. 2026-12-23-clock-eco.rst : release 1.1 clk_cfg gate as an ECO
.. ===========================================================================

====================================
Release 1.1 clk_cfg gate as an ECO
====================================

1. Runs
=======

``make eco-gds`` edited the routed and filled 1.0 database (the final DEF
of run 30) with ``flow/eco_clock.tcl``, at eight threads, and the sign-off
command ran on each result with ``signoff/pwe_eco.toml``. Three versions
were built, listed below. Figures from the sign-off command have its
derates; clock figures come from ``scripts/clock_report.tcl`` on the
extracted layout without derates.

====  ==================================================  =====================================================
Run   Version                                             Sign-off
====  ==================================================  =====================================================
31    gate enabled by the phase flag, tree root held to   FAIL: ``constrained`` (``rst_core_n`` in shift mode
      its 1.0 arrival                                     had setup but no bound), ``record`` (no row yet)
32    gate enabled by the divider's next state, clk_core  PASS, figures recorded
      stopped at the gate's loads, shift bound fixed
33    as 32, tree root held to its 1.0 delay behind the   PASS, figures recorded; the release candidate
      clk_core root
====  ==================================================  =====================================================

Run 31 showed two faults of the first version to the review (design
review, cases E1 and E2): its enable cleared asynchronously at a
configuration reset. Run 32 matched the 1.0 arrival at the clk_cfg tree's
root, but the gate's clock pin had loaded the clk_core root net (4.38 to
6.72 fF), which made the root mux 7.7 ps slower at SS and every clk_core
branch about 10 ps later. clk_cfg then ran 17 ps ahead of clk_core's
flip-flop mean at SS, against 5 ps in 1.0. Run 33 holds the tree root's
delay behind the clk_core root instead.

2. Edit
=======

Removed: the cfg root mux (AO22x2) and its select inverter, the divider
buffer, the INVx3 between it and the divider, and the six BUFx2 of the
cfg tree's shift-mode delay chain. Added: ``u_clkctl.u_gate_cfg.u_cell``
(ICGx2) at (237.330, 136.620) um and three BUFx4 behind it at
(237.654, 137.160), (237.654, 136.890) and (237.924, 137.430) um, in the
sites freed beside the clk_core root mux at (232.632, 136.890) um. The
divider flip-flop and its next-state gate stay, and that gate's output is
the enable. 48 filler cells in the 1.5 um window were removed and the gaps
filled again. The edit takes 7 s, the final report and GDS 25 s.

The delay from the clk_core root to the clk_cfg tree root, from the
extracted views without derates, in ps:

======  ==============  ============  ==============  ============
Corner  1.0 core root   1.0 delay     1.1 core root   1.1 delay
======  ==============  ============  ==============  ============
SS      80.1            136.0         87.9            137.3
FF      46.0            70.4          49.6            68.6
======  ==============  ============  ==============  ============

3. Clocks
=========

The clock report of run 30 (1.0) and of run 33 (1.1) at each corner is
listed below, in ps. The clk_cfg figures count from the clk_core pin and
now include the gate. The mean is that of the flip-flops.

======  ========  ===============  ===============  =========  =========  ====  ====
Corner  Clock     Insertion 1.0    Insertion 1.1    Mean 1.0   Mean 1.1   Skew  Skew
                                                                          1.0   1.1
======  ========  ===============  ===============  =========  =========  ====  ====
SS      clk_core  278.8 to 336.2   289.5 to 347.0   305.5      316.3      57.5  57.5
SS      clk_cfg   292.4 to 302.5   298.6 to 308.6   300.5      306.6      10.1  10.1
TT      clk_core  206.3 to 261.6   213.6 to 268.7   226.6      233.9      55.2  55.1
TT      clk_cfg   209.8 to 218.8   213.0 to 222.1   215.7      219.0      9.1   9.1
FF      clk_core  168.1 to 223.7   172.8 to 228.6   184.2      189.0      55.6  55.8
FF      clk_cfg   164.7 to 173.3   165.1 to 173.8   169.6      170.0      8.7   8.7
======  ========  ===============  ===============  =========  =========  ====  ====

The clk_rx and clk_dmd trees are unchanged. clk_cfg now runs 9.7 ps ahead
of clk_core's flip-flop mean at SS (1.0: 5.0), 14.9 at TT (10.9) and 19.0
at FF (14.6). Matching the delay on placement wires left about 4.5 ps of
the root's extra load uncorrected. The memory lead is -28.9 to 26.7 ps at
SS (1.0: -29.2 to 26.7). The worst clock slew rose from 29.0 to 36.9 ps, at the divider's
clock pin on the root net.

4. Timing
=========

Worst slack from the sign-off command, 1.0 (run 30) and 1.1 (run 33), in
ps:

==============  =====  =====  =====  =====  =====  =====
Check           SS     SS     TT     TT     FF     FF
                1.0    1.1    1.0    1.1    1.0    1.1
==============  =====  =====  =====  =====  =====  =====
Setup, func     20.9   24.3   100.0  100.0  126.4  126.4
Hold, func      23.4   23.4   14.9   14.9   6.5    6.5
Setup, shift    644.3  644.3  --     665.4  --     677.5
Hold, shift     23.4   23.4   14.9   14.9   4.2    4.0
==============  =====  =====  =====  =====  =====  =====

Run 30's record gives no shift-mode setup at TT and FF. The worst setup
path of 1.0, the configuration copy into the sequencer at
the arm, no longer binds; the worst is now inside the solver. The worst
shift setup path is now ``rst_core_n`` to its request synchronizer, which
the shift constraints bound to 709.22 ps from clk_scan. Slew (257.7 ps
worst), capacitance, drop (1.68% and 1.65%) and power (106.5 mW) are those
of 1.0.

5. Goals
========

=================  ====  ======  ======  ======
Figure             Goal  Run 31  Run 32  Run 33
=================  ====  ======  ======  ======
``cells_added``    60    4       4       4
``cells_moved``    0     0       0       0
``nets_rerouted``  50    20      18      18
``cells_removed``        12      10      10
=================  ====  ======  ======  ======

The sign-off command counts no filler cell among the added cells. The
frozen ports, pins, pin order and outline show no change.

6. Own checks
=============

On run 33's database: the four-state reset check on the patched RTL and
its synthesis (pass), the scan shift through the twelve chains (pass, the
chains of 1.0), the clock report (pass), cell shares (SLVT 7.23%, hold
buffers 0.97% of the area, the 1,784 of 1.0) and idle power (2.66% at
TT). The views were written and read back with 0 unmatched and 0
unconstrained endpoints in both modes at SS, TT and FF, where 1.0 had one
unconstrained endpoint in shift mode.

7. Not checked or failed
========================

The final report of the ECO build reads the constraints that the edit
wrote and gives +56.9 ps setup at SS where sign-off gives +24.3; the
difference was not traced. The first version's final report read the
functional constraints without the tree flag and gave -238.5 ps (review
case E6). The relation of the two trees was matched at SS on placement
wires only. No timed simulation of the gate's latch window was run; the
clock controller testbench checks that its enable changes only at a
rising clk_core edge.
