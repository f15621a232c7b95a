.. ===========================================================================
.. README.rst : layout runs of pwe and the records of those that decided
.. ===========================================================================

====
Runs
====

1. Runs
=======

Each layout run that decided a setting of the flow is listed below, with a
record of its own where it changed the flow. The stub is a trial netlist of
about 40,000 synthesized cells with all 46 memories, used while the RTL was
being written. WNS and TNS are setup at the slow corner, hold WNS is at the
fast corner, all from the final report's extracted parasitics where the run
reached it, else from the last stage's estimate. Overflow is counted against
the full capacity of the global routing grid. Cell area is the standard-cell
area without memories, taps and fill, after routing where the run got
there and after the clock tree otherwise.

====  =======  ===============================  =========  =========  ========  ========  =======  ========  ==========================================
Run   Design   Stage reached                    WNS (ps)   TNS (ps)   Hold WNS  Overflow  Router   Cell      Record
                                                                      (ps)                markers  area um2
====  =======  ===============================  =========  =========  ========  ========  =======  ========  ==========================================
1     stub     detailed route, 1,359 markers    -33.8      -537       -16.2     0         1,359    7,054     2026-12-22-memory-pin-column
2     stub     detailed route, tie nets merged  -35.9      -526       -11.3     0         1,432    7,043     2026-12-22-memory-pin-column
3     stub     GDS, column moved 0.018 um       -15.5      -132       -16.8     0         3        7,103     2026-12-22-memory-pin-column
4     stub     detailed route, column -0.006    -35.4      -1,370     -16.1     0         1,348    7,038     2026-12-22-memory-pin-column
5     stub     detailed route, shorts left      -43.6      -1,835     -1.1      0         31       7,063     2026-12-22-memory-clock-buffers
6     stub     GDS, column at 0.042 mod 0.048   -28.9      -82        -0.6      0         0        7,017     2026-12-22-memory-clock-buffers
7     stub     GDS, lead raised by estimate     -87.2      -3,954     -18.6     0         0        7,185     2026-12-22-memory-clock-buffers
8     stub     GDS, memories fed 3 levels up    -12.1      -29        -25.5     0         0        7,119     2026-12-22-memory-clock-buffers
9     stub     route checks on bad inputs       -24.8      n/a        -4.3      0         0        7,017     2026-12-22-route-checks
10    1 lane   GDS, 402 markers                 -4.0       -25.6      -61.0     0         402      13,667    2026-12-22-divider-path
11    1 lane   GDS, gate feed buffer            -1.3       -4.6       -57.8     0         404      13,706    2026-12-22-divider-path
12    1 lane   GDS, divider path in SLVT        10.0       0.0        8.1       0         402      13,559    2026-12-22-divider-path
13    1 lane   GDS, columns on phase            -2.0       -2.0       4.9       0         0        13,615    2026-12-22-divider-path
14    stub     GDS, divider path in SLVT        -14.3      -157       8.3       0         0        7,256     2026-12-22-divider-path
15    stub     GDS, tree skew bound 20 ps       -8.4       -22.7      7.4       0         0        7,253     2026-12-22-divider-path
16    1 lane   GDS, tree skew bound 20 ps       2.6        0.0        7.0       0         0        13,596    2026-12-22-divider-path
17    1 lane   GDS, whole sign-off              8.1        0.0        6.8       0         0        13,640    2026-12-22-first-signoff
18    1 lane   route, shift hold after tree     11.2       0.0        4.0       0         0        n/a       2026-12-22-first-signoff
19    1 lane   GDS, whole sign-off              5.8        0.0        3.3       0         0        13,617    2026-12-22-final-signoff
20    1 lane   GDS, scan delays, eco stage      -2.3       n/a        6.8       0         n/a      n/a       2026-12-22-closure
21    1 lane   GDS, delays sized by hold miss   -7.0       -14.5      7.9       0         n/a      n/a       2026-12-22-closure
22    1 lane   GDS, functional hold at FF       -7.2       -35.8      7.2       0         n/a      n/a       2026-12-22-closure
23    1 lane   GDS, routed setup round          18.2       0.0        6.5       0         n/a      n/a       2026-12-22-closure
24    1 lane   GDS, setup round, failing paths  7.3        0.0        7.2       0         n/a      n/a       2026-12-22-closure
25    1 lane   GDS, gated branches balanced     11.3       0.0        7.7       0         0        13,724    2026-12-22-closure
26    1 lane   GDS, reset isolation, sign-off   15.4       0.0        7.4       0         0        13,630    2026-12-22-release
27    1 lane   GDS, four threads                15.4       0.0        7.4       0         0        13,630    2026-12-22-release
28    1 lane   GDS, clean checkout, sign-off    15.4       0.0        7.4       0         0        13,630    2026-12-22-release
29    1 lane   GDS, clean checkout, sign-off    15.4       0.0        7.4       0         0        13,630    2026-12-22-release
30    1 lane   GDS, release 1.0 sign-off        15.4       0.0        7.4       0         0        13,630    2026-12-22-release
31    1 lane   1.1 ECO, gate on the phase flag  20.2       0.0        7.1       0         0        13,629    2026-12-23-clock-eco
32    1 lane   1.1 ECO, gate on the divider     23.5       0.0        7.1       0         0        13,630    2026-12-23-clock-eco
33    1 lane   1.1 ECO, root delay held         19.8       0.0        7.1       0         0        13,630    2026-12-23-clock-eco
34    1 lane   1.1 ECO, release 1.1 sign-off    19.8       0.0        7.1       0         0        13,630    2026-12-23-release
35    1 lane   1.1 ECO with reset isolation     18.3       0.0        7.1       0         0        13,633    2026-12-23-reset-isolation
36    1 lane   1.1 ECO, skew runner failed      18.3       0.0        7.1       0         0        13,633    2026-12-23-reset-isolation
37    1 lane   1.1 ECO, release 1.1 sign-off    18.3       0.0        7.1       0         0        13,633    2026-12-23-reset-isolation
38    1 lane   1.1 ECO, release 1.1 sign-off    18.3       0.0        7.1       0         0        13,633    2026-12-23-release-checks
38a   1 lane   1.2 ring gates, full layout      17.3       0.0        6.3       12        0        13,646    2026-12-23-release-1.2
38b   1 lane   1.2 bank gates, lead aim 12      15.3       0.0        n/a       n/a       0        n/a       2026-12-23-release-1.2
39    1 lane   1.2, lead aim 8, sign-off        15.0       0.0        9.6       44        0        13,564    2026-12-23-release-1.2
40    1 lane   1.2, release sign-off            15.0       0.0        9.6       44        0        13,564    2026-12-23-release-1.2
41    1 lane   1.2 + reset gate, one-corner     n/a        n/a        n/a       n/a       n/a       n/a       2026-12-23-reset-gate-repair
               repair rounds
42    1 lane   repair on extracted wires        n/a        n/a        n/a       n/a       n/a       n/a       2026-12-23-reset-gate-repair
43    1 lane   recovery kept off constant nets  n/a        n/a        n/a       n/a       n/a       n/a       2026-12-23-reset-gate-repair
44    1 lane   scan_in branch delays, stopped   n/a        n/a        n/a       n/a       n/a       n/a       2026-12-23-reset-gate-repair
45    1 lane   sample input bound, timed runs   15.0       0.0        5.0       34        0        13,489    2026-12-23-reset-gate-repair
46    1 lane   bound in layout only, sign-off   15.0       0.0        5.0       34        0        13,489    2026-12-23-reset-gate-repair
47    1 lane   clean checkout, clock misses     15.0       0.0        5.0       34        0        13,489    2026-12-23-reset-gate-repair
48    1 lane   gates at memories, sign-off      15.0       0.0        8.2       35        0        13,547    2026-12-24-memory-clock-gates
49    1 lane   clean checkout, views failed     15.0       0.0        8.2       35        0        13,547    2026-12-24-memory-clock-gates
50    1 lane   1.2, release sign-off            15.0       0.0        8.2       35        0        13,547    2026-12-24-memory-clock-gates
51    1 lane   1.3 memories idle in shift       14.7       0.0        7.7       n/a       0        n/a       2026-12-24-release-1.3
52    1 lane   1.3 spares, sign-off wires       3.1        0.0        5.2       n/a       0        n/a       2026-12-24-release-1.3
53    1 lane   1.3 branches balanced, sign-off  3.0        0.0        5.7       n/a       0        13,730    2026-12-24-release-1.3
54    1 lane   1.3 memory buffers level lower   3.0        0.0        5.8       n/a       n/a      n/a       2026-12-24-release-1.3
55    1 lane   1.3 reset fixes, memory trunks   -1,689.1   -1,689.1   10.3      n/a       n/a      n/a       2026-12-25-reset-crossings
56    1 lane   scan input bound, halfway move   -60.0      -60.0      11.2      n/a       n/a      n/a       2026-12-25-reset-crossings
57    1 lane   scan input left out, stopped     n/a        n/a        n/a       n/a       n/a      n/a       2026-12-25-reset-crossings
58    1 lane   scan input bound to clk_rx       3.0        0.0        7.2       n/a       0        13,726    2026-12-25-reset-crossings
59    1 lane   58 with long wires halfway only  3.0        0.0        7.1       n/a       n/a      n/a       2026-12-25-reset-crossings
====  =======  ===============================  =========  =========  ========  ========  =======  ========  ==========================================

Runs 26 to 30 are the RTL with the reset synchronization of review case
S5, and all five wrote the same final DEF, the layout of release 1.0. Runs
28 to 30 started from clean checkouts with empty build folders, at seven or
eight threads, and run 30 is the release run of commit ``9a0a3dd``. Runs 31
to 34 edit run 30's layout for the clk_cfg gate of release 1.1, and run 34
is the release run of 1.1 from a clean checkout, which also rebuilt and
signed off 1.0 with run 26's DEF. The WNS
and hold of runs 31 to 37 come from the routed checks (``make
eco-route-checks``), run 31's from the same script on its database,
because the final report of the ECO build read constraints that the edit
wrote without derates. Run 38's come from the final report, which reads
them with derates since commit ``ec53555``, and equal the routed checks'.
Runs 35 to 38 add the hand-off isolation, and runs 37 and 38 are release
runs of 1.1. Runs 20 to 25 are the RTL of the freeze with the estimator's sequence tables
defined in full, built with eight threads; their final-report WNS and TNS are
the clk_core group's, and the sign-off checks that ran on them are in their
record. Runs 17 to 19 are the repository's RTL with scan chains stitched. Run 18
failed its routed checks on 148 unconstrained pins of two channel-store
macros, whose clock had been copied through an inverter. Its setup and hold
figures are from the routed checks, and those of run 19 from the final
report; its sign-off figures are in its record.

Runs 10 to 13 are the repository's RTL at one lane, about 79,000 synthesized
cells and 38 memories, taken through a copy of the floorplan script that skips
the empty lane-1 slots. Runs 1, 2, 4 and 5 end in detailed routing, so their
slack is the clock tree stage's estimate. Run 5 is the first with the memory buffers beside their
repeaters and SLVT tree buffers. Runs 3 and 5 to 9 use a database whose west
register-file column was moved by hand, which the floorplan script does not do
yet.

Global routing held back half of M2, 30% of M3, 20% of M4 and M5 and 15% of
M6 and M7 (``flow/global_route_layers.tcl``). Every run ended without overflow,
with 6 to 30 gcell edges over the reduced capacity and free tracks on all of
them, and this first setting was kept.

Runs 38a to 40 are release 1.2, full layouts of the 1.1 RTL with the
clock gates of the specification, section 7.5. Run 38a's setup and hold
are sign-off's; its layout was built with four threads. The figures of
run 38b that are not given were not kept. From run 39 on, the recovery
stage swaps threshold flavours after the routed repair, and the final
report reads its database. Its overflow of 44 gcell edges counts edges
over the reduced capacity, each with free tracks.

Runs 41 to 46 add the demodulator reset gate of ``ho_valid`` to the 1.2
RTL and change the routed repair, threshold recovery, shift hold and the
layout's margin for the sample inputs (record
2026-12-23-reset-gate-repair). Each of runs 41 to 44 was built again over
the one before, so their final reports were not kept; their sign-off
figures are in the record. Runs 45 and 46 wrote the same DEF. Run 46's
own clock report misses four limits (insertion 387.8 ps and skew 71.9 ps
at SS), so it is not a release. Run 48 places each ring memory's gate
beside the memory and meets the clock limits (record
2026-12-24-memory-clock-gates); runs 49 and 50 are release runs from
clean checkouts that wrote its DEF, and run 50 is the release run of
1.2.

2. Clock trees
==============

The clock figures of run 50, the release run of 1.2 (the layout of run
48), are listed below at each corner, from the routed and extracted
layout without derates (``scripts/clock_report.tcl``). Insertion counts
from the clock's source port, root mux and gates included. The clk_core
skew is over every register and memory clock pin, every gate included.
The memory lead is the flip-flops' mean arrival less the latest and the
earliest memory clock pin.

======  ========  ==============  =========  ==================
Corner  Clock     Insertion (ps)  Skew (ps)  Memory lead (ps)
======  ========  ==============  =========  ==================
SS      clk_core  321.5 to 377.8  56.2       -39.8 to 16.4
SS      clk_cfg   334.6 to 341.2  6.6
SS      clk_rx    116.8 to 123.5  6.7
SS      clk_dmd   170.1 to 171.8  1.7
TT      clk_core  240.8 to 290.4  49.6       -38.6 to 11.0
TT      clk_cfg   250.1 to 255.8  5.7
TT      clk_rx    83.5 to 88.7    5.2
TT      clk_dmd   127.2 to 129.6  2.4
FF      clk_core  196.1 to 245.2  49.1       -38.6 to 9.5
FF      clk_cfg   203.8 to 209.9  6.1
FF      clk_rx    65.7 to 70.0    4.4
FF      clk_dmd   104.0 to 107.5  3.6
======  ========  ==============  =========  ==================

The clk_cfg flip-flops' mean lies 1.1 ps after clk_core's at SS. Hold
buffers take 0.62% of the standard-cell area and SLVT cells 5.02% of the
cells (``scripts/cell_shares.tcl``, routed database). Run 39, the layout
of release 1.2's first cut, had clk_core at 304.6 to 358.3 ps with 53.6
ps of skew and a memory lead of -29.3 to 12.2 ps at SS
(``runs/2026-12-23-release-1.2.rst``).

The figures of run 26, the layout of release 1.0, are listed below at each
corner, from the routed and extracted layout without derates
(``scripts/clock_report.tcl``). Insertion counts from the clock's source
port, root mux and gates included. The clk_core skew is over every register
and memory clock pin. The memory lead is the flip-flops' mean arrival less
the latest and the earliest memory clock pin.

======  ========  ==============  =========  ==================
Corner  Clock     Insertion (ps)  Skew (ps)  Memory lead (ps)
======  ========  ==============  =========  ==================
SS      clk_core  278.8 to 336.2  57.5       -29.2 to 26.7
SS      clk_cfg   292.4 to 302.5  10.1
SS      clk_rx    222.2 to 237.2  15.0
SS      clk_dmd   212.2 to 213.6  1.4
TT      clk_core  206.3 to 261.6  55.2       -34.9 to 20.3
TT      clk_cfg   209.8 to 218.8  9.1
TT      clk_rx    175.2 to 187.3  12.1
TT      clk_dmd   165.7 to 166.7  1.0
FF      clk_core  168.1 to 223.7  55.6       -39.4 to 16.2
FF      clk_cfg   164.7 to 173.3  8.7
FF      clk_rx    149.9 to 160.4  10.5
FF      clk_dmd   140.4 to 141.6  1.1
======  ========  ==============  =========  ==================

Hold buffers take 0.97% of the standard-cell area and SLVT cells 7.23% of
the cells (``scripts/cell_shares.tcl``, routed database).
