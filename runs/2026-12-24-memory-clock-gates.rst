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
