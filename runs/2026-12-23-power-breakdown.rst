.. ===========================================================================
.. 2026-12-23-power-breakdown.rst : idle-power windows of 1.1 by class
.. ===========================================================================

===========================================
Release 1.1: idle power by class and branch
===========================================

1. Run
======

``scripts/power_breakdown.tcl`` split the two windows of the idle-power
check on the routed netlist of release 1.1, built by release run 38 from
commit ``76b04f4`` (build folder ``pwe_eco``, ``final/pwe.v`` and
``final/pwe.spef``). It used the activity files of that build
(``power/capture.saif`` and ``power/replay.saif``), the 1.1 functional
constraints and the idle check's own annotation, which put activity on
397,427 of 397,500 pins (100.0%) in both windows. Power is at TT. Leakage
is also given at SS, from the same annotation. Every figure below is from
this run unless stated otherwise.

The classes are taken as follows:

- A clock cell belongs to the branch whose net it drives, traced from the
  clock ports through buffers and inverters and through the muxes and
  gates of ``u_clkctl``. The clk_core root is the port's buffer and the
  root mux, and the always-on branch is everything below the mux output
  that no gate separates, including the ring gate's clock pin.
- A register belongs to the branch of the net on its clock pin. Its clock
  pin power is the timer's own figure, found by halving the annotated
  activity of every register clock pin and doubling the drop in the
  registers' internal power. The timer gives an instance's internal power
  only as a whole. The output's internal power is weighted by the clock
  pin's activity, but that weight stays at one for a single clock arc, so
  the drop is the clock pin's alone. The cfg registers come to 0.65 fJ per
  clock edge, and the Liberty values of ``SDFHx1``'s clock pin are 0.41 to
  0.55 fJ per condition and supply pin. That comparison is the only check
  of the method.
- A memory's clock-pin power is its Liberty clock-pin energy (1.345 pJ per
  edge on ``clk``, ``rclk`` and ``wclk`` of all four models) times the
  annotated edge rate of the clock net. Leakage is 128.9 uW a memory in
  the typical-only models, at every corner. Accesses are the rest. All
  memory figures are therefore estimates.
- Other logic takes the branch of the nearest register or memory that
  drives it (breadth-first from their outputs). Cells that only ports or
  ties drive are listed as ports.
- The threshold flavour comes from the cell name suffix (``_R``, ``_L``,
  ``_SL``).

2. Totals against the idle-power check
======================================

The classes add up to the timer's power groups exactly in capture and to
within 2.51 uW (0.001%) in replay, a gap that was not traced. The timer's
total also holds the switching power of the nets driven by the input
ports, which lies in no group and no instance (0.6 uW in capture and
9.5 uW in replay). With it, the totals equal those of
``scripts/idle_power.tcl`` run again on the same files. They differ from
the stored ``reports/idle_power.txt`` of the build, which was written at
02:40 on the netlist of run 33, before run 38 wrote ``final/`` at 13:19
with 61 more pins. The totals are compared below.

=========  ==========================  ====================  ============  ===============
Window     Quantity                    Stored idle report    Idle rerun    This breakdown
=========  ==========================  ====================  ============  ===============
capture    standard cells (mW)         1.5596                1.5760        1.5760
capture    memories (mW)               6.3869                6.3869        6.3869
replay     standard cells (mW)         58.6404               58.6570       58.6595
replay     memories (mW)               179.1977              179.1977      179.1977
=========  ==========================  ====================  ============  ===============

The TT parasitics (``views/pwe_tt.spef``) exist. They differ from the
slow-corner file that the idle check reads only in a few coupling values.
A second run on them gave the same figures in every table at the printed
precision of 0.01 uW.

3. Capture window
=================

The capture window lasts 150,004.9 ns. Its memory power is listed below.

==================  ======  =====  ============  ===============  ============  ==========
Memory              Group   Count  Leakage (uW)  Clock pins (uW)  Access (uW)   Total (uW)
==================  ======  =====  ============  ===============  ============  ==========
fakeram_256x128     ring    18     2,320.20      1,487.09         1.60          3,808.89
fakeram_256x64      other   12     1,546.80      0.00             0.00          1,546.80
fakeregfile_128x64  other   7      902.30        0.00             0.00          902.30
fakeregfile_64x64   other   1      128.90        0.00             0.00          128.90
==================  ======  =====  ============  ===============  ============  ==========

The clock trees are listed below (cell count and uW). Gates are the
controller's muxes and clock gates. The memory clock buffers
(``memory_clock_buffer_*``) are counted apart from the other buffers.

======  =======  =========  =====  ========  ==========  ==========  ==========
Branch  Buffers  Buffer uW  Gates  Gate uW   Mem. bufs   Mem. uW     Total uW
======  =======  =========  =====  ========  ==========  ==========  ==========
root    1        20.49      1      6.67      0           0.00        27.15
aon     29       248.49     0      0.00      0           0.00        248.49
ring    37       13.08      1      0.65      18          13.98       27.72
replay  562      25.05      1      0.53      28          2.28        27.86
cfg     23       178.69     1      2.24      0           0.00        180.92
rx      14       5.60       1      0.08      0           0.00        5.67
dmd     20       187.29     1      2.45      0           0.00        189.74
scan    18       0.00       0      0.00      0           0.00        0.00
======  =======  =========  =====  ========  ==========  ==========  ==========

No clock inverter is used. The registers are listed below.

======  =====  =======  ===============  ============  ==========
Branch  Flops  Latches  Clock pins (uW)  Rest (uW)     Total (uW)
======  =====  =======  ===============  ============  ==========
aon     37     0        66.45            5.19          71.64
ring    174    0        5.82             0.93          6.75
replay  13007  1        0.00             12.05         12.05
cfg     385    1        352.78           0.37          353.15
rx      132    1        4.91             3.88          8.79
dmd     163    0        208.43           0.11          208.54
======  =====  =======  ===============  ============  ==========

The clk_cfg registers of ``u_regs`` are split below by the bank that the
1.2 register block gives each register.

======  =====  ===============  ==========
Bank    Flops  Clock pins (uW)  Total (uW)
======  =====  ===============  ==========
config  273    249.89           250.22
port    102    93.06            93.10
event   8      7.35             7.35
======  =====  ===============  ==========

Other logic is listed below.

======  ======  ==========
Branch  Cells   Total (uW)
======  ======  ==========
aon     314     12.50
ring    3,061   26.71
replay  68,070  68.49
cfg     2,251   1.77
rx      1,313   94.70
dmd     790     0.55
ports   1,793   2.17
======  ======  ==========

Standard-cell leakage by flavour is listed below. The memory leakage is
4,898.20 uW at both corners.

=======  ======  ========  ========
Flavour  Cells   TT (uW)   SS (uW)
=======  ======  ========  ========
RVT      58,329  8.08      110.26
LVT      27,250  22.55     225.67
SLVT     6,670   98.16     633.91
=======  ======  ========  ========

4. Replay window
================

The replay window lasts 28,455.9 ns. Its memory power is listed below.

==================  ======  =====  ============  ===============  ============  ==========
Memory              Group   Count  Leakage (uW)  Clock pins (uW)  Access (uW)   Total (uW)
==================  ======  =====  ============  ===============  ============  ==========
fakeram_256x128     ring    18     2,320.20      68,197.54        0.15          70,517.89
fakeram_256x64      other   12     1,546.80      45,465.03        15.52         47,027.35
fakeregfile_128x64  other   7      902.30        53,042.53        1.19          53,946.02
fakeregfile_64x64   other   1      128.90        7,577.50         0.06          7,706.47
==================  ======  =====  ============  ===============  ============  ==========

The clock trees are listed below.

======  =======  =========  =====  ========  ==========  ==========  ==========
Branch  Buffers  Buffer uW  Gates  Gate uW   Mem. bufs   Mem. uW     Total uW
======  =======  =========  =====  ========  ==========  ==========  ==========
root    1        20.49      1      6.67      0           0.00        27.15
aon     29       248.49     0      0.00      0           0.00        248.49
ring    37       512.94     1      3.67      18          576.24      1,092.85
replay  562      9,766.24   1      3.94      28          784.87      10,555.04
cfg     23       178.69     1      2.24      0           0.00        180.93
rx      14       5.60       1      0.08      0           0.00        5.67
dmd     20       187.28     1      2.45      0           0.00        189.73
scan    18       0.00       0      0.00      0           0.00        0.00
======  =======  =========  =====  ========  ==========  ==========  ==========

The registers are listed below.

======  =====  =======  ===============  ============  ==========
Branch  Flops  Latches  Clock pins (uW)  Rest (uW)     Total (uW)
======  =====  =======  ===============  ============  ==========
aon     37     0        66.92            4.99          71.91
ring    174    0        292.52           174.49        467.01
replay  13007  1        20,819.48        6,617.59      27,437.06
cfg     385    1        352.61           0.38          352.99
rx      132    1        5.27             0.16          5.43
dmd     163    0        208.42           0.11          208.54
======  =====  =======  ===============  ============  ==========

The ``u_regs`` banks take 249.89, 92.91 and 7.33 uW at their clock pins
(config, port, event), as in capture. Other logic is listed below.

======  ======  ==========
Branch  Cells   Total (uW)
======  ======  ==========
aon     314     12.19
ring    3,061   1,013.84
replay  68,070  16,775.27
cfg     2,251   1.78
rx      1,313   1.23
dmd     790     0.56
ports   1,793   2.26
======  ======  ==========

Standard-cell leakage at TT is 7.79, 23.33 and 78.60 uW (RVT, LVT, SLVT),
and at SS 106.86, 226.79 and 482.43 uW.

5. Registers by module
======================

The registers of each branch and module are listed below. The three
latches are the scan lockup latches, which lie outside every module.

======  ===========  =====  =======
Branch  Module       Flops  Latches
======  ===========  =====  =======
aon     u_capture    8      0
aon     u_clkctl     29     0
ring    u_capture    27     0
ring    u_ring       147    0
replay  g_lane[0]    7,407  0
replay  u_cestore    191    0
replay  u_handoff    1,292  0
replay  u_sequencer  3,137  0
replay  u_solver     980    0
replay  (top)        0      1
cfg     u_regs       383    0
cfg     u_clkctl     2      0
cfg     (top)        0      1
rx      u_capture    130    0
rx      u_clkctl     2      0
rx      (top)        0      1
dmd     u_handoff    161    0
dmd     u_clkctl     2      0
======  ===========  =====  =======

6. What to gate
===============

In capture, memory leakage (4.90 mW) is 62% of the window and lies beyond
the reach of gating in these models. The next largest item is the clock
pins of the 18 ring memories, at 1.49 mW. All 18 are clocked whenever the
ring branch opens, although their accesses come to 1.6 uW, so a gate for
each memory saves the clock-pin power of every memory that a sample does
not use. The ring branch's own buffers come to only 27.7 uW.

The clk_cfg registers take 352.8 uW at their clock pins and almost
nothing else, because their data barely changes in either window. The
configuration bank accounts for 249.9 uW of that, the port bank 93.1 uW and
the event bank 7.4 uW. Gating each bank on its activity can remove most of
the 352.8 uW. The 180.9 uW of the clk_cfg tree falls only in the part
below the bank gates. Together the clk_cfg tree and registers are 34% of
the standard-cell power in capture.

The always-on branch costs 248.5 uW in 29 buffers plus 66.5 uW at 37
register clock pins in both windows. It cannot be gated, but its buffers
cost far more than its loads, so its tree is a candidate for
re-synthesis. The clk_dmd side (189.7 uW of tree and 208.4 uW of clock
pins) also runs with idle data in both windows. It is outside the 1.2
changes and is noted here for later work.

Standard-cell leakage is 128.8 uW at TT and 969.8 uW at SS in capture.
SLVT cells are 7% of the cells but carry 76% of that leakage at TT and
65% at SS, so the threshold-recovery stage after routing should aim at
them.

7. Failures seen and what was not checked
=========================================

The script stopped plainly on a missing netlist (``POWER FAIL: missing
file '/nonexistent/pwe.v'``, exit 1) and on a capture file with two of
every three net records removed (``POWER FAIL: capture activity on 33.5 %
of the pins < 95 %``, exit 1). The replay-window gap of 2.51 uW between
instances and groups was not traced. The register clock-pin method was
compared with Liberty only in magnitude, and no per-pin report of the
timer was read for a register. Memory figures rest on the typical-only
memory models and are estimates.
