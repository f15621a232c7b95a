.. ===========================================================================
.. 2026-12-24-memory-clock-gates.rst : the clock report closed on main
.. ===========================================================================

=========================================================
Release 1.2: the memory clock gates beside their memories
=========================================================

1. Why
======

On the layout of runs 45 and 46 the project's clock report missed four
limits (run record "Release 1.2: the demodulator reset gate and the
repair on extracted wires", section 5): clk_core insertion 387.8 ps at
SS (limit 380), clk_core skew 71.9 ps at SS and 62.0 ps at TT (limit 60),
and the clk_cfg flip-flops' mean 9.6 ps after clk_core's at SS (limit 5).
This record gives the causes, the two flow changes, the layout run 48
that meets all four, and the runs that followed it.

2. Causes
=========

2.1 Ring memory clock pins
--------------------------

The latest clk_core sink of run 46 was a ring memory's clock pin. Each of
the 18 ring memories has a clock gate of its own, and the tree stage put
each gate beside a repeater of the ring tree two levels above the
registers, where the replay memories have their clock buffers. Read on
run 46's routed database with the sign-off command's SS parasitics (a
probe script, not committed), the gates stood 17 to 115 um from their
memories' clock pins, and each drove that wire into the memory's 25 fF
clock pin. The wire took up to 54 ps at SS, with a slew of up to 147 ps
at the pin. For the worst memory, ``u_ring.g_macro[7]``, the net had 2.3
kOhm and 19.5 fF of wire, and the gate 115 um away; the memories 17 to
27 um from their gates took 12 to 15 ps of wire.

The tree stage moves each memory's cell to the level whose estimated
lead comes nearest its aim of 8 ps, and never over 15 ps, but had left
the gates where they stood, since their long wires were estimated far
from the routed delay. It bounded only how far a memory leads, not how
far it lags.

2.2 clk_cfg against clk_core
----------------------------

The tree stage balanced the clk_cfg registers to clk_core's on estimated
wires, -0.1 ps by its estimate in run 46, and chose the clk_cfg gate's
size and flavour for it. On the routed and extracted layout the clk_cfg
registers came out 9.6 ps later (sign-off parasitics), and in run 39 4.5
ps later. Swapping the gate's flavour on run 46's routed database, with
the SS parasitics read back, gave 10.7 ps for RVT, 0.7 ps for LVT and
-5.2 ps for SLVT (probe, not committed).

3. Changes
==========

- Tree stage (``flow/cts_repair.tcl``): each ring memory keeps a buffer
  of its own beside a repeater of the tree, as a replay memory does, and
  its gate stands in the channel beside the memory's clock pin, one halo
  from the memory, behind that buffer. The long wire now lies between the
  buffer and the gate's clock input, and the gate drives only a short
  wire into the memory.
- The memory lead is bounded on both sides: each memory's buffer moves to
  the level that brings its estimated lead nearest 8 ps within a window
  from 15 ps late to 15 ps early (``MEMORY_LAG_LIMIT``, new, and
  ``MEMORY_LEAD_LIMIT``), or nearest that window where no level falls in
  it, and then takes the size, among ``BUFx12f``, ``BUFx10``, ``BUFx8``,
  ``BUFx6f`` and ``BUFx4f``, that brings it nearer the aim within the
  window. A level is one repeater delay, up to 50 ps at SS.
- Routed repair (``flow/eco.tcl``, ``make eco``): a first round,
  ``ECO_ACTION=clock``, times the routed database with its extraction
  read back at SS and gives the clk_cfg gate the flavour (RVT, LVT or SLVT,
  one footprint) whose clk_cfg flip-flop mean lies nearest clk_core's.
  Nothing is routed again. The hold, setup and electrical rounds follow,
  so that the crossings' hold is mended against the moved registers.

4. Layout run 48
================

``make gds`` on the sources of commit ``d9f5dba``, at eight threads, in
9 minutes. The tree stage reported 46 memory clock pins on buffers of
their own, 18 of them behind their gates, 25 buffers moved to another
level and 9 resized, with estimated leads of -43.8 to 10.8 ps. The first
routed round moved the clk_cfg gate from ``ICGx2_ASAP7_75t_R`` to
``ICGx2_ASAP7_75t_L``: 10.9 ps before, 1.1 ps after. Read with the same
probe on run 48's database and its SS extraction, each ring gate stands
1.3 to 2.7 um from its memory's clock pin, and the pin's wire takes 2 to
3 ps with a slew of 53 to 55 ps.

``make clock-report`` on run 48 (``scripts/clock_report.tcl``, extracted
parasitics) passed at every corner:

======  ========  ==============  =========  ==================  ============
Corner  Clock     Insertion (ps)  Skew (ps)  Memory lead (ps)    clk_cfg
                                                                 offset (ps)
======  ========  ==============  =========  ==================  ============
SS      clk_core  321.5 to 377.8  56.2       -39.8 to 16.4
SS      clk_cfg   334.6 to 341.2  6.6                            1.1
SS      clk_rx    116.8 to 123.5  6.7
SS      clk_dmd   170.1 to 171.8  1.7
TT      clk_core  240.8 to 290.4  49.6       -38.6 to 11.0
TT      clk_cfg   250.1 to 255.8  5.7                            1.5
FF      clk_core  196.1 to 245.2  49.1       -38.6 to 9.5
FF      clk_cfg   203.8 to 209.9  6.1                            0.5
======  ========  ==============  =========  ==================  ============

Run 46 for comparison at SS: clk_core 315.9 to 387.8 ps, skew 71.9 ps,
memory lead -49.8 to 22.1 ps, clk_cfg 9.6 ps. The margins are thin: the
insertion at SS is 2.2 ps under its limit. The latest clk_core sinks are
now ring memories 9 and 10 (377.3 and 377.8 ps), and the ring flip-flops'
mean is 367.3 ps, against 355.0 ps in run 46: the ring buffers that the
tree stage moved up load the ring tree's upper nets. The ring branch's
registers lie 29.8 ps after the replay branch's at SS; the tree stage's
branch balance tried a delay buffer behind the replay gate and took it
out again.

The layout tool's final report gave setup +15.0 ps at SS and hold +8.2
ps at FF, with no DRC or router marker. Global routing ended with 35
tracks of overflow on 35 gcell edges.

5. Sign-off of run 48
=====================

``make signoff`` with ``--record`` in the working tree gave SIGNOFF PASS,
28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable there), and wrote ``runs/signoff.csv``. Its own checks, the
skewed reset run and both equivalence proofs passed. Excerpt of its
figures:

=====================================  ================  ================
Figure                                 Run 46            Run 48
=====================================  ================  ================
Setup, functional, SS                  +2.6 ps           +1.6 ps
Hold, functional, SS / TT / FF         +17.0 / +8.9 /    +26.5 / +16.6 /
                                       +4.9 ps           +7.7 ps
Setup, shift, SS                       +176.2 ps         +188.7 ps
Hold, shift, SS / TT / FF              +17.0 / +8.9 /    +26.5 / +16.6 /
                                       +4.9 ps           +9.8 ps
Slew, worst at SS                      n/a               275.2 ps
Workload power at TT                   93.73 mW          93.82 mW
Static drop, VDD / VSS                 1.67%             1.67% / 1.64%
Synthesized / placed cells             78,100 / 91,067   78,100 / 91,165
Coverage, lines / branches             98.7% / 98.8%     98.7% / 98.8%
Mutants, all / control                 96.7% / 90.0%     96.7% / 90.0%
DRC, router markers                    0, 0              0, 0
Capture at TT, cells / with memories   0.99 / 5.97 mW    1.00 / 5.98 mW
SLVT share, hold buffers' area share   5.33%, 0.69%      5.02%, 0.62%
=====================================  ================  ================

Run 46's capture and share figures are those of release run 47 on the
same DEF. In the power breakdown of run 48 (``make power-breakdown``),
the ring memory clock buffers take 7.8 uW of the ring tree's 19.7 uW in
capture, and clk_dmd's tree and registers 422 uW of the standard cells'
999 uW.

6. Timed netlist runs of run 48
===============================

``make sdf-sim`` on run 48 passed at both corners, traces equal to the
RTL's, with no timing-check miss off the synchronizers and reset windows:

::

    SS, late delays
    run            rtl        layout        rtl s layout s  violations  off synch.  trace
    axi            BENCH PASS BENCH PASS        0        4           9           0  same
    resets         BENCH PASS BENCH PASS        4     5434         434           0  same
    power_on       BENCH PASS BENCH PASS        1      815       33975           0  same
    errors         BENCH PASS BENCH PASS        2      843          67           0  same
    long_prefix    BENCH PASS BENCH PASS        2     1571         111           0  same
    SDF SIM PASS

    FF, early delays
    axi            BENCH PASS BENCH PASS        0        5           0           0  same
    resets         BENCH PASS BENCH PASS        3     5098         195           0  same
    power_on       BENCH PASS BENCH PASS        2      732       11041           0  same
    errors         BENCH PASS BENCH PASS        1      677          24           0  same
    long_prefix    BENCH PASS BENCH PASS        2     1449          42           0  same
    SDF SIM PASS

The reset-crossing case (``resets`` with the first core reset 14 clk_core
cycles later, the command of ``make sdf-sim-reset-crossing``) passed at
SS (4,480 s) and at FF (4,076 s): BENCH PASS on both sides, traces
equal, no miss off the synchronizers and reset windows. ``make
scan-sim-timed`` in run 49's build (the same DEF) passed at SS and FF:
twelve chains, three patterns each, no mismatch and no timing-check miss.

``reset_isolation`` ran on run 48's netlist with the same runner
(``tools/sdf_sim.sh --runs reset_isolation``, the SDF files of ``make
sdf-sim``). At FF it passed (5,274 s, traces equal). At SS it failed the
runner's trace comparison (5,868 s): the testbench passed on the RTL and
on the netlist, and no timing check missed off the synchronizers and
reset windows, but from 155,557 ns on the traces differ. There an
``EVENT`` read shows ``ARM_BUSY`` alone on the netlist and ``ARM_BUSY``
with ``DONE`` on the RTL; the netlist shows ``DONE`` at the next read, 4
ns later, and the testbench's later accesses follow a different course
from there. Every hand-off word before that point has the same time and
value on both. ``DONE`` is set when the hand-off ends, which the core
learns from the clk_dmd side through a synchronizer, and the netlist's
clk_dmd and clk_core insertions (171 and 338 ps at SS) differ where the
RTL's are both zero, so the crossing can land one clk_core cycle later
with no fault. That explanation was not shown in a waveform, and the SS
run stays a listed miss.

7. Release runs 49 and 50
=========================

Run 49 was ``make signoff`` from a clean checkout of commit ``c594d64``
with an empty build folder and an empty ``HOME``, at eight threads, in
71 minutes. It gave SIGNOFF PASS with 29 checks passed, lock and record
among them (frozen, antenna, rebuilt, levels and faults not applicable),
and the same final DEF as run 48 (md5 ``46503471``); its own checks, the
skewed reset run and both equivalence proofs passed, and its clock
report, idle-power report, cell shares and sign-off figures equal run
48's (but the RTL simulation's run time). ``make views`` in its build then failed the
read-back with 20 differences between the written constraints and the
block's own:

- The bound from ``rst_dmd_n`` to ``ho_valid`` counts over the output's
  delay. Written as a number, ``ho_valid``'s output delay fell from 400
  ps to 247.6 ps at SS, but the bound stayed 700 ps, so the written file
  allowed 452 ps from port to port where the block allows 300 (slack
  340.4 ps against 188.0 ps). The writer now moves such a bound with its
  output's written delay (``flow/write_constraints.tcl``), and gives it
  a reason of its own.
- In shift mode, outputs written as numbers lost up to 78.0 ps of
  common-path credit (``scan_out`` hold at SS; 63.4 ps for the AXI4-Lite
  outputs), over the check's fixed 50 ps, which assumed an insertion
  under 450 ps. The shift-mode trees reach 1,026 ps at SS with their
  delay chains. The read-back now reports the longest clock arrival of
  each mode and corner, and the check allows 10% of it, the derate
  spread of the longest clock path (``scripts/read_constraints.tcl``,
  ``scripts/check_views.py``). In functional mode that is 39.7 ps at SS,
  tighter than before. A copy of the SS shift report with a longest
  arrival of 300 ps fails seven comparisons.

With both changes the read-back passed on run 49's layout.

Run 50, the release run of 1.2, was ``make signoff`` from a clean
checkout of commit ``87de8f8``, which holds both changes, with an empty
build folder and an empty ``HOME``, at eight threads, in 62 minutes. It
gave SIGNOFF PASS with 29 checks passed, lock and record among them, and
the same final DEF as runs 48 and 49. Its own checks (scan shift,
four-state reset check, clock report, cell shares, idle power with both
capture bounds, power breakdown), the skewed reset run and both
equivalence proofs passed, and its clock report, idle-power report, cell
shares and sign-off figures equal run 48's. ``make views`` in its build
wrote the views and passed the read-back, with the same comparisons as
run 49's second read-back, and ``make picture`` drew ``doc/layout.png``
and ``doc/layout_placed.png``.

A CI dry run of ``.ci/run`` on a clean clone of ``87de8f8`` with an empty
HOME passed all eight steps.

8. Not done
===========

- ``reset_isolation`` at SS differs from the RTL in its trace (section 6);
  the crossing that the record names as the likely cause was not shown.
- Setup at SS keeps 1.6 ps at sign-off, and clk_core's insertion at SS
  2.2 ps under its limit; the ring branch's flip-flops arrive 29.8 ps
  after the replay branch's, and no run tried to bring them closer.
- The shift-mode clk_rx delay chain stays at 21 buffers (review case C1).
