.. ===========================================================================
.. 2026-12-22-views.rst : hand-off views written and read back
.. ===========================================================================

=================================
Hand-off views read back
=================================

1. Run
======

``make views`` wrote every hand-off view from the final database of run
30, the release run of commit ``9a0a3dd``, in the same build folder in
which ``make signoff`` had passed, and read each one back. Its final DEF
is the one of run 26, so the layout, abstract and netlist are the ones
that both sign-offs checked, and the GDS is the file that the sign-off of
run 30 read. The views of run 26, written earlier from a rebuild of the
same layout, gave the same read-back except for the unconstrained
endpoint described in section 2.

The views written are listed below, with the sizes that the check gave.

====================  ====================================  ==============
View                  Files                                 Size each
====================  ====================================  ==============
Layout                ``pwe.gds``                           137.43 MB
Abstract              ``pwe.lef``                           0.06 MB
Netlist               ``pwe.v``                             12.74 MB
Timing, func mode     ``pwe_{ss,tt,ff}.lib``                1.09-1.12 MB
Parasitics            ``pwe_{ss,tt,ff}.spef``               132.51 MB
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
reports. It returned these lines, among others.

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
   parasitics: ss 100788 nets, tt 100788 nets, ff 100788 nets
   constraints func/ss: unmatched 0, unconstrained 0; worst setup and hold 15.43 23.28
     with the block's own, 15.43 23.28 written
   constraints shift/ss: unmatched 0, unconstrained 1; worst setup and hold 642.7 23.28
     with the block's own, 642.7 23.28 written
   views_check: PASS (0 failures)

Every signal pin lies on its planned side and layer, the supply pins
``VDD`` and ``VSS`` are on M9 alone (16 straps each), and the abstract,
the three timing views and the netlist name the same 404 port bits with
the same directions. Every driver that has a load is annotated at each
corner. The worst setup and hold of each mode and corner are the same
with both sets of constraints. Shift-mode hold, the open item of run 19
(-190.7 ps in its read-back), now comes out at +23.28 ps at SS.

Two figures differ from the sign-off. In shift mode each constraint
read, with the block's own constraints as with the written ones, leaves
one endpoint unconstrained: the data pin of the first stage of the core
reset request synchronizer (``u_clkctl.u_rst_core_request.sync_stage1``).
Its setup is bounded by the reset inputs' maximum delay and its hold
check is cut, while the sign-off counted no unconstrained endpoint. The
functional constraints give that input a delay on clk_core since commit
``92d2bd5``, and in functional mode the endpoint is now constrained; the
shift-mode constraints were left as they are, because they are an input
of the layout's repair stages and the release layout was kept. The check
passes because the two sets of constraints agree. The worst functional
setup at SS is +15.43 ps here, as in the flow's final report (+15.4 ps),
and +20.9 ps in the sign-off's timing, which is a session of its own.

3. Constraints written as numbers
=================================

The block's constraints count each port delay from the clock's arrival
at a register inside the block (``-reference_pin``) and source the
sign-off command's SDC procedures. The written files replace each such
delay by a number against the clock edge at the block's pin. On the
run-19 layout, two earlier forms were tried. Adding the register's
arrival to every delay put the outputs off by about twice that arrival
and the AXI4-Lite inputs by the source latency of clk_cfg. Subtracting
the arrival on outputs and the source latency on generated clocks gave
the AXI4-Lite inputs a credit from common-path pessimism removal that
the reference form never gives. The final form takes the source latency
of an input at the other extreme, which cancels that credit.

The worst slack of each group of ports at SS in functional mode on run
30 is listed below, in ps.

================  ===========  ==========  ============
Group             Block's own  Written     Written less
                                           block's own
================  ===========  ==========  ============
rx\_ input max    14,736.79    14,736.79   0.00
axi\_ input max   125.77       125.77      0.00
axi\_ input min   55.51        55.51       0.00
ho\_ input max    109.97       109.97      0.00
axi\_ output max  292.89       280.63      -12.26
ho\_ output max   310.99       285.91      -25.08
ho\_ output min   120.90       94.05       -26.85
cfg\_ output max  145.93       131.40      -14.53
scan_out max      64.37        38.73       -25.64
================  ===========  ==========  ============

Every input group times exactly as with the block's own constraints, in
both modes and at all three corners. Outputs come out 2.63 to 38.26 ps
more pessimistic, ``scan_out`` in shift mode at SS the most
(5,361.74 ps against 5,323.48 ps), because a number cannot take the
timer's credit for the clock path that the output register shares with
the reference register. The check allows outputs up to 50 ps of
pessimism and no optimism.

4. Timing view against the block
================================

The SS and FF timing views in the stub top were timed against the final
netlist with the same corner's parasitics, both from the functional
constraints without ``set_driving_cell`` from which the views were
written, with every port delay at zero against the port clock and no
uncertainty. The view was timed once as written and once with the 5%
derate that a top sets on every cell. The SS figures per interface are
listed below, in ps.

=========  ======================  ========  ========  ============  ==================
Interface  Figure                  Block     View      View less     View derated 5%,
                                                       block         less block
=========  ======================  ========  ========  ============  ==================
rx\_       setup                   291.1     291.1     0.0           0.0
rx\_       hold                    157.0     157.1     0.1           0.1
ho\_       setup                   254.4     254.4     0.0           0.0
ho\_       hold                    128.1     128.1     0.0           0.0
ho\_       clock-to-output         481.4     458.6     -22.8         0.1
ho\_       shortest clock-to-out   317.6     334.2     16.6          -0.1
axi\_      setup                   156.9     156.9     0.0           0.0
axi\_      hold                    199.6     199.6     0.0           0.0
axi\_      clock-to-output         597.9     570.2     -27.7         0.8
axi\_      shortest clock-to-out   394.0     414.6     20.6          -0.1
cfg\_      clock-to-output         592.8     565.5     -27.3         1.0
cfg\_      shortest clock-to-out   441.0     464.1     23.1          -0.1
=========  ======================  ========  ========  ============  ==================

Setup and hold match, but the view's clock-to-output is about 5% short at
its latest and long at its earliest, because the model writer puts the
block's derates into its checks and none into its delay arcs. With the
5% derate, the view stays within 1.0 ps of the block. At FF the view as
written is up to 14.7 ps off (the AXI4-Lite clock-to-output) and within
0.4 ps once derated. The check fails where a derated view is more than
2 ps from the block, and passed at both corners. The integration notes
tell the top to derate the instance. The model writer warned again that
it leaves out exceptions with ``-to``, which are the crossing bounds.
Since every port figure matched, none of them lies on a port path.

5. Bad inputs
=============

The check was run once, on the run-19 views, on a copy with six faults
in five files, and was not run on bad inputs again for runs 26 and 30. It failed
with the lines below.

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
The layout view is the GDS that the sign-off of run 30 checked. GDS
files written from the same final DEF in different builds differ in
their SHA-256, and where the bytes differ was not looked into. The timing views hold functional mode only, and their
memory timing rests on typical-only views, so every figure that passes
through a memory is an estimate. The TT view was read and linked but not
timed against the block. The three parasitics files carry the same
wires, since the kit has one set of extraction rules. The written
constraints were not read by the sign-off command, and the view's area
(48,808.2 um2, the cells and memories without the die's margin) was left
as the model writer gives it.
