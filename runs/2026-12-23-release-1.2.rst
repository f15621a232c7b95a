.. ===========================================================================
.. 2026-12-23-release-1.2.rst : standby power of release 1.2
.. ===========================================================================

====================================
Release 1.2: standby power recovery
====================================

1. Changes
==========

Release 1.2 is a new full layout of the 1.1 RTL with three power changes,
chosen from the breakdown of 1.1 (run record of 2026-12-23, power
breakdown):

- a clock gate for each of the 18 ring memories, opened by the memory's
  chip enable (specification, section 7.5);
- three clock gates on clk_cfg for the AXI4-Lite port, the event register
  and the configuration registers, each opened only when its bank's next
  state can differ from its state;
- a threshold-recovery stage after the routed repair, which moves cells
  with more than 15 ps of setup slack at SS to a higher flavour of the
  same footprint and undoes any swap on a path short of 5 ps of hold at FF
  or SS (``flow/vt_recover.tcl``).

The always-on branch was left as it is. Its 37 flip-flops are the
synchronizers, the reset sequencers, the divider and the event
stretchers, which must see every clk_core edge, and its tree, with 18
buffers in 1.2 against 29 in 1.1, is what reaches them across the die.
The channel store and the FFT register files are clocked by the replay
branch, which is closed in capture, so gating them would not lower the
capture figures. In replay their clock pins take 106 mW of the memories'
114 mW, so they are the next step for the workload figure.

2. Power
========

Both releases were measured by ``scripts/power_breakdown.tcl`` with the
activity of the idle-power check at TT: 1.1 on the routed netlist of
release run 38 (commit ``76b04f4``), 1.2 on that of run 39. Every figure
below is in uW unless stated otherwise. The memories' figures come from
their typical-only views and are estimates, and the ring memories'
clock-pin figure counts the model's energy on every clock edge whatever
the chip enable, which a compiled memory would not spend (design review,
P2). The capture window is given by class below.

===============================================  ==========  ==========  ==========  ==============================
Class, DRX capture at TT                         1.1         1.2         Change      Cause
===============================================  ==========  ==========  ==========  ==============================
Memory leakage, 38 memories                      4,898.2     4,898.2     0
Ring memory clock pins                           1,487.1     82.6        -1,404.5    ring memory gates
Memory accesses                                  1.6         1.6         0
clk_cfg registers                                353.2       2.3         -350.9      clk_cfg bank gates
clk_cfg tree                                     180.9       38.9        -142.1      clk_cfg bank gates
Always-on tree                                   248.5       178.9       -69.6       new layout
Always-on registers                              71.6        72.2        +0.6
clk_core root, ring and replay trees             82.7        69.3        -13.4       new layout
Ring and replay registers                        18.8        19.7        +0.9
clk_dmd tree and registers                       398.3       379.5       -18.8       new layout
clk_rx tree and registers                        14.5        12.9        -1.6
Other logic                                      206.9       166.5       -40.4       recovery, new layout
Input port nets                                  0.6         0.6         0
Standard cells in all                            1,576.0     940.6       -635.4
Cells and memories in all                        7,962.9     5,923.0     -2,039.9
===============================================  ==========  ==========  ==========  ==============================

Standard-cell leakage by flavour follows. The recovery stage of run 39
swapped 20,968 cells, and SLVT fell from 6,670 cells to 4,826.

==========  ===============  ===============  ===============  ===============
Flavour     1.1 at TT        1.2 at TT        1.1 at SS        1.2 at SS
==========  ===============  ===============  ===============  ===============
RVT         8.1              9.7              110.3            132.2
LVT         22.6             10.0             225.7            99.6
SLVT        98.2             70.0             633.9            457.7
All         128.8            89.7             969.8            689.5
==========  ===============  ===============  ===============  ===============

In the sustained replay window the standard cells drew 58.66 mW in 1.1
and 57.71 mW in 1.2, and the memories 179.20 mW and 114.49 mW. The ring
memory gates take the difference in the memories: a replay reads one
ring memory a cycle, so the ring's clock pins fell from 68.2 mW to
3.5 mW. The sign-off command's workload power fell from 106.54 mW (run
38) to 93.86 mW (run 39).

The goals were written into the sign-off configuration before the first
layout run of the change and were not changed. The figures are those of
run 39.

===============================================  ==========  ==========  ==========
Figure, at TT                                    1.1         Goal        1.2
===============================================  ==========  ==========  ==========
Cells and memories in DRX capture                7.94 mW     6.35 mW     5.92 mW
Standard cells in DRX capture                    1.55 mW     1.24 mW     0.94 mW
Capture against replay, standard cells           2.69%       15%         1.63%
Workload power of the sign-off command           106.54 mW   106.54 mW   93.86 mW
===============================================  ==========  ==========  ==========

The 1.1 column is that of the integration notes (run 38's report, 7.94
mW and 1.55 mW); the breakdown run on the same netlist gave 7.96 mW and
1.58 mW, because run 38's stored report was written before its last
netlist change.

3. Layout runs
==============

The first full layout of the new clock structure (run 38a, the ring
gates alone) missed the clk_core insertion at SS (399.2 ps against 380)
on a ring memory whose gate drove a long wire, with replay flip-flops up
to 397.4 ps. The layout with the clk_cfg bank gates as well (run 38b) met
the insertion (354.1 ps) but missed skew (60.5 ps against 60) and the
memory lead (27.8 ps against 25), both on a replay memory whose buffer
the flow had placed for a 12 ps lead within 20 ps on estimated wires.
With an aim of 8 ps within 15 ps, run 39 met every clock target.

======  ===========================  =============  ==========  ===========  ============  ================
Run     Change                       Insertion SS   Skew SS     Memory lead  clk_cfg       Setup SS, final
                                     (ps)           (ps)        SS (ps)      offset (ps)   report (ps)
======  ===========================  =============  ==========  ===========  ============  ================
38a     ring gates, flow for 1.1     399.2          57.6        16.3         -1.4          17.3 (sign-off)
38b     bank gates, lead aim 12      354.1          60.5        27.8         4.9           15.3
39      lead aim 8 within 15         358.3          53.6        12.2         4.5           15.0
======  ===========================  =============  ==========  ===========  ============  ================

Run 39 (``make gds`` and ``signoff run signoff/pwe.toml --record`` on
the sources of commit ``3f7f9d0``) gave SIGNOFF PASS with 28 checks
passed, setup slack +3.2 ps at SS and hold slack +6.8 ps at FF. The
recovery stage kept 15 ps of setup in the layout tool's timer, which
reads about 12 ps more than the sign-off timer on this layout, so the
stage's margin is what leaves setup positive at sign-off. The own checks
passed on run 39: scan shift through twelve chains, the four-state reset
check on RTL and netlist, the clock report, cell shares (SLVT 5.27%, hold
buffers 0.86%) and the idle-power check with both capture bounds; the
skewed reset run and both equivalence proofs passed as well.

4. Release run
==============

Run 40 was ``make signoff`` from a clean checkout of commit ``ac106e4``
with an empty build folder and an empty ``HOME``, at eight threads. It
took 63 minutes and wrote the same final DEF as run 39 (MD5
``791f030e32644246a660d052db3eacf2``). Both equivalence proofs, RTL to
synthesis and synthesis to the recovered routed netlist with scan held
off, ended equivalent. Its last lines follow.

::

    PASS  slack        48 of 48 items passed, 375 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN PASS: 12 chains, three patterns each
    CLOCK PASS
    SHARES PASS
    POWER PASS
    POWER BREAKDOWN PASS
    SKEW SIM PASS

Its idle-power report read as follows.

::

    window     window_ns  active_% parasitics     seq_mw    comb_mw   clock_mw   cells_mw   macro_mw
    capture     150004.9     100.0       SPEF     0.3123     0.1665     0.4611     0.9406     4.9824
    replay       28455.9     100.0       SPEF    28.1425    18.0190    11.5322    57.7051   114.4851

    capture/replay standard-cell power 1.63 % (limit 15 %), corner TT
    capture standard cells 0.9406 mW (bound 1.24 mW), cells and memories 5.9230 mW (bound 6.35 mW)

The bounds of the idle-power check were seen to fail on release 1.1's
netlist and activity, with 1.5760 mW and 7.9629 mW against them. A CI
dry run on a clean clone of commit ``e1d7ae6``, which holds the code of
the release commit, passed its eight steps in 21 minutes.

5. Timed netlist runs
=====================

``make sdf-sim`` ran on run 39's layout after its sign-off. Its summary
at each corner follows.

::

    SS, late delays
    run            rtl        layout        rtl s layout s  violations  off synch.  trace
    axi            BENCH PASS BENCH PASS        0        4           4           2  same
    resets         BENCH PASS exit 1            4     5366         362           6  differ
    power_on       BENCH PASS BENCH PASS        1     1664       25640           2  same
    errors         BENCH PASS BENCH PASS        1      852          52           2  same
    long_prefix    BENCH PASS BENCH PASS        1     1302         104           2  same
    MISS resets: candidate run: BENCH FAIL: 1 failures, 1 of them on the link, 1 FAIL lines
    SDF SIM FAIL

    FF, early delays
    axi, resets, power_on, errors, long_prefix: BENCH PASS on both, traces same, 0 off synch.
    SDF SIM PASS

At SS the netlist's ``resets`` run fails with ``ho_valid`` high at
491,710 ns while ``rst_dmd_n`` is low, and every run has timing-check
misses off the synchronizers, the first at 12,002 ns in the hand-off's
write pointer synchronizer and the first FFT stage's line 2 write
pointer and register file. Release 1.1 passed the five runs at both
corners. The cause was not found in this session. The reset-crossing
case at SS and FF and ``reset_isolation`` at SS and FF were still running
at the stop.

6. Not done
===========

- The clk_dmd tree and registers (380 uW in capture) run with the
  demodulator's clock and are not gated.
- The channel store and the FFT register files are not gated per bank.
- The workload probe that showed no AXI4-Lite or event activity in the
  capture window was a throwaway module and is not committed.
