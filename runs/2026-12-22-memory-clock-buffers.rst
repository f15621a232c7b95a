.. ===========================================================================
.. 2026-12-22-memory-clock-buffers.rst : memory clock pins on the register tree
.. ===========================================================================

======================================
Memory clock pins on the register tree
======================================

1. Set-up
=========

The memory clock pins are taken off their clock nets before the tree is built
and joined to the register tree afterwards (``flow/cts_prepare.tcl``,
``flow/cts_repair.tcl``). Each pin gets a buffer of its own, a copy of the
nearest leaf repeater, fed from the input of the repeater one level above that
leaf. All figures below are from the trial netlist (5,233 flip-flops and 62
memory clock pins on clk_core), routed, extracted and measured with
``scripts/clock_report.tcl`` at SS without derates. The clk_core skew is taken
over every sink except the divider flip-flop, which the tree schedules about
280 ps early to balance clk_cfg and which drives no data port path.

2. First run
============

The first run placed each memory buffer at the memory's clock pin, so that the
long wire from the tree to the memory hung on the feeding net, and built the
tree from LVT buffers. The replay branch split into two groups 45 ps apart, and
the latest flip-flops sat behind the feeding nets that had taken memory
buffers.

::

   SS  clk_core  replay  5053 flops  44 macros  321.6 to 412.8 ps  flop spread 67.1
   miss: SS clk_core insertion 412.8 ps > 380 ps

3. Fix
======

The memory buffer now stands beside the repeater that it parallels, so the long
wire hangs on its own output. The tree is built from SLVT buffers (BUFx12f,
BUFx8, BUFx6f and a BUFx16f root), because the dont-touch root mux and clock
gates (AO22x2, ICGx2) leave little of the 380 ps for the tree. The table below
compares the two runs.

=============================  =============  =============
Figure at SS                   First run      Fix
=============================  =============  =============
clk_core insertion, max (ps)   412.8          372.5
replay flip-flop spread (ps)   67.1           24.4
clk_core skew, all sinks (ps)  91.1           43.9
memory lead, replay (ps)       -6.5 to 49.6   -9.7 to 12.9
memory lead, ring (ps)         9.8 to 38.0    -18.3 to 25.5
clk_cfg insertion (ps)         345.8-352.8    358.9-363.5
router markers                 3              0
=============================  =============  =============

4. Lead of the memories
=======================

The plan asks for a lead of about 25 ps at the slow corner. Feeding the memory
buffers one level higher (``MEMORY_CLOCK_LEVELS = 3``) gave leads of 9 to 40 ps
on the replay branch and 12 to 52 ps on the ring, but the clk_core skew over all
sinks rose to 64.7 ps, over the 60 ps limit, because the ring's flip-flops came
out 22 ps after the replay branch's in that run. Setup improved from -28.9 to
-12.1 ps and hold buffers rose (2.54% of cell area at the end). The flow keeps
two levels, which meets the skew limit with a smaller lead.

A run that raised each memory buffer by one level until its estimated lead
reached 12 ps was dropped. The placement estimate of the lead disagreed with the
routed one (estimated -82 to +10 ps where the routed run gave -10 to +13), the
rounds drove leads up to 105 ps, and slack fell to -87.2 ps.

A BUFx16f for every memory buffer, in place of a copy of the nearest leaf
repeater, was tried on both netlists with the same tree. The clk_core skew rose
from 63.5 to 66.3 ps on the stub and, at FF, from 43.5 to 53.0 ps on the RTL,
because the larger input loads the feeding nets and delays the registers under
them. The copy was kept.

5. Open points
===============

The lead is smaller than planned, and some replay memories are clocked up to
10 ps after the mean of their registers, which costs macro input hold. The
cfg_phase output is launched by the divider flip-flop, which the tree clocks
about 280 ps early. Its hold check against the mean register arrival needs
about 140 ps of delay at FF, and hold repair leaves it short by 1 to 26 ps in
every run. These figures rest on fake memories with typical views only and are
estimates.
