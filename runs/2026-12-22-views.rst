.. ===========================================================================
.. 2026-12-22-views.rst : hand-off views written and read back
.. ===========================================================================

=================================
Hand-off views read back
=================================

1. Run
======

``make views`` wrote every hand-off view from the final database of the
current build, the routed layout of run 19, and read each one back
(layout of the current build; every figure here is to be redone on the
released layout). The view and read-back steps started from the final
stage of a copy of that build, with three threads, and took 2 minutes
17 seconds. The layout stages did not run.

The views written are listed below.

====================  ====================================  ==============
View                  Files                                 Size each
====================  ====================================  ==============
Layout                ``pwe.gds``                           135.3 MB
Abstract              ``pwe.lef``                           0.06 MB
Netlist               ``pwe.v``                             12.7 MB
Timing, func mode     ``pwe_{ss,tt,ff}.lib``                1.08-1.10 MB
Parasitics            ``pwe_{ss,tt,ff}.spef``               134.4 MB
Constraints           ``pwe_{func,shift}_{ss,tt,ff}.sdc``   0.12 MB
====================  ====================================  ==============

2. Read-back
============

The abstract, each timing view and a stub top that joins every port of
the final netlist to the block were read into the layout tool's timer
and linked, one corner a session. The layout was read with KLayout's
Python module and the parasitics by line. Each written set of
constraints was read on the final netlist with its corner's parasitics,
with every query that found nothing counted, and so were the block's own
constraints for comparison. ``scripts/check_views.py`` judged the
reports. It returned these lines.

::

   netlist: 404 port bits
   abstract: 340.254 x 228.150 um; pins by side and layer:
     east    M4   134
     inside  M9    32
     north   M5   111
     south   M5    27
     west    M4   132
   layout: top cell pwe, 340.254 x 228.150 um; empty cells: 18 fakeram_256x128,
     12 fakeram_256x64, 7 fakeregfile_128x64, 1 fakeregfile_64x64
   parasitics: ss 100662 nets, tt 100662 nets, ff 100662 nets
   constraints func/ss: unmatched 0, unconstrained 0; worst setup and hold 4.12 25.48
     with the block's own, 4.12 25.48 written
   constraints shift/ss: unmatched 0, unconstrained 0; worst setup and hold 557.66 -190.71
     with the block's own, 557.66 -190.71 written
   views_check: PASS (0 failures)

Every signal pin lies on its planned side and layer, the supply pins
``VDD`` and ``VSS`` are on M9 alone (16 straps each), and the abstract,
the three timing views and the netlist name the same 404 port bits with
the same directions. The abstract writer kept the supply pins, so none
had to be added. Every driver that has a load is annotated at each
corner. The shift-mode hold of -190.7 ps is the open sign-off item of
run 19 and comes out the same with both sets of constraints.

3. Constraints written as numbers
=================================

The block's constraints count each port delay from the clock's arrival
at a register inside the block (``-reference_pin``) and source the
sign-off command's SDC procedures. The written files replace each such
delay by a number against the clock edge at the block's pin. The first
form added the register's arrival to every delay. Outputs then came out
off by about twice that arrival, since an output delay counts back from
the capture edge, and the AXI4-Lite inputs by 207 ps, the source latency
of clk_cfg, which the timer adds to a number against a generated clock.
The second form subtracted the arrival on outputs and the source latency
on generated clocks. It matched the block's own constraints exactly with
common-path pessimism removal off, but with it on, as sign-off runs, the
AXI4-Lite inputs gained a credit of 31.2 ps that the reference form
never gave. The final form takes the source latency of an input at the
other extreme, which cancels that credit.

The worst slack of each group of ports at SS in functional mode is listed
below for each form, in ps.

================  ===========  ==========  ===========  ======
Group             Block's own  First form  Second form  Final
================  ===========  ==========  ===========  ======
axi\_ input max   73.75        -102.30     104.98       73.75
axi\_ input min   25.77        233.05      57.01        25.77
axi\_ output max  106.80       -320.35     96.72        96.72
ho\_ output max   194.30       -173.58     172.42       172.42
cfg\_ output max  132.57       -483.85     116.04       116.04
================  ===========  ==========  ===========  ======

In the final form every input group times exactly as with the block's
own constraints, in both modes and at all three corners. Outputs come
out 5 to 39.6 ps more pessimistic (``scan_out`` in shift mode at SS the
most), because a number cannot take the timer's credit for the clock
path that the output register shares with the reference register. The
check allows outputs up to 50 ps of pessimism and no optimism.

4. Timing view against the block
================================

The SS timing view in the stub top was timed against the final netlist
with its SS parasitics, both from the functional constraints without
``set_driving_cell`` from which the view was written, with every port
delay at zero against the port clock and no uncertainty. The difference
per interface is listed below, in ps.

=========  ===============  ========  ========  ============  ==================
Interface  Figure           Block     View      View less     View derated 5%,
                                                block         less block
=========  ===============  ========  ========  ============  ==================
rx\_       setup            245.9     245.9     0.0           0.0
ho\_       setup            269.2     269.2     0.0           0.0
ho\_       clock-to-output  559.3     532.6     -26.7         0.0
axi\_      setup            201.9     201.9     0.0           0.0
axi\_      clock-to-output  788.9     752.1     -36.8         0.8
cfg\_      clock-to-output  742.3     708.0     -34.3         1.1
=========  ===============  ========  ========  ============  ==================

Setup matches, but the view's clock-to-output is 5% short: the model
writer puts the block's derates into its checks and none into its delay
arcs. With the 5% derate that a top sets on every cell, the view stays
within 1.1 ps of the block. The FF view gave the same picture for hold
and the shortest clock-to-output (at most 18.6 ps off as written, 0.4 ps
derated), and the check now fails where a derated view is more than
2 ps from the block. The integration notes tell the top to derate the
instance. The model writer warned that it leaves out exceptions with
``-to``, which are the crossing bounds; since every port figure matched,
none of them lies on a port path.

The views of the previous writer came from the functional constraints
with ``set_drive 0`` on the clock ports, which the tool refused with a
warning. A model written with and without ``set_driving_cell`` came out
the same byte for byte at SS, so this tool's model does not count the
clock driver. The views are now written from constraints without it all
the same.

5. Bad inputs
=============

The check was run once on a copy of the views with six faults in five
files. It failed with the lines below.

======================================================  ============================================
Fault                                                   Line
======================================================  ============================================
``pwe_func_ss.sdc``: a delay on a missing port          ``func/ss: written constraints give
                                                        unmatched_count 1``
``pwe_func_tt.sdc`` sources the sign-off procedures     ``pwe_func_tt.sdc:10: reads a file of this
                                                        machine``
``pwe_shift_ss.sdc``: one ``scan_in`` delay 20 ps late  ``shift/ss: scan_in input max slack 5281.61,
                                                        the block's own 5295.00``
``pwe.lef``: ``rx_data[0]`` moved to M6                 ``abstract: rx_data[0] on M6, planned M4``
``pwe.lef``: ``VDD`` pin removed                        ``abstract: no supply pin VDD``
``pwe_ss.lib`` replaced by the TT view                  ``timing view ss: library pwe_tt cell pwe``,
                                                        and 12 port timing lines off by up to 251 ps
======================================================  ============================================

6. Not checked
==============

The abstract has no antenna figures for its pins, and no top was routed
to it, so pin access and the supply feed from the pad layer are untried.
The layout was not run through DRC or LVS again here. Run 19's sign-off
did that on the same file. The timing views hold functional mode only,
and their memory timing rests on typical-only views, so every figure
that passes through a memory is an estimate. The TT view was read and
linked but not timed against the block. The three parasitics files carry
the same wires, since the kit has one set of extraction rules. The
written constraints were not read by the sign-off command, and the
view's area (48,795.6 um2, the cells and memories without the die's
margin) was left as the model writer gives it.
