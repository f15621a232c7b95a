.. ===========================================================================
.. integration.rst : notes for the modem top
.. ===========================================================================

==================================
Embroidery-PWE integration notes
==================================

1. Block
========

``pwe`` is one flat hard block in ASAP7 with its supply on the M9 mesh
(nets ``VDD`` and ``VSS``). Signals route on M1 to M7 inside it, so the
top may route over it on M8 and above only where the mesh leaves room.
The block's own static drop is budgeted at 3% per rail with every macro
active. The drop of the top's grid comes on top of it, so the top must
keep its own share below the modem's total.

2. Clocks
=========

The top provides four clocks, listed below. ``clk_cfg`` is made inside
the block and never appears at its pins.

==========  ============  ====================================================
Port        Period        Source and use
==========  ============  ====================================================
clk_core    709.22 ps     modem PLL; stops only with the whole block
clk_rx      32,552.08 ps  front end, asynchronous to clk_core
clk_dmd     1,017.25 ps   demodulator, asynchronous to clk_core
clk_scan    10,000 ps     tester, shift mode only
==========  ============  ====================================================

The AXI4-Lite master runs on clk_cfg, which is clk_core divided by two.
It takes the phase from ``cfg_phase``: a clk_core cycle with
``cfg_phase`` high ends on a rising clk_cfg edge. The master drives and
samples the AXI4-Lite signals on those clk_core edges only, and must keep
the 780 ps budget measured from them.

3. Resets and modes
===================

Each reset is active low, may assert at any time and is released
synchronously inside the block. They are independent (interface
document, section 6). ``scan_mode`` and ``scan_en`` must be low in
functional mode and change only while the clocks are stopped.

4. Hand-off views
=================

The views that ``make`` builds for the top are listed below. Figures that
rest on the fake memories' typical-only timing are estimates.

============================  =================================================
View                          File after ``make views``
============================  =================================================
Layout                        ``build/pwe/final/pwe.gds``
Abstract                      ``build/pwe/views/pwe.lef``
Timing, one file per corner   ``build/pwe/views/pwe_{ss,tt,ff}.lib``
Netlist                       ``build/pwe/final/pwe.v``
Parasitics                    ``build/pwe/final/pwe.spef``
Constraints by mode           ``constraints/func.sdc``, ``constraints/shift.sdc``
============================  =================================================

Each timing view is written in a session with one corner loaded, because
with several loaded the fast view takes the slow clock-to-output and
hides hold misses at the top.
