.. ===========================================================================
.. 2026-12-22-cfg-crossing.rst : clk_core to clk_cfg crossing on the timed netlist
.. ===========================================================================

=================================================
clk_core to clk_cfg crossing on the timed netlist
=================================================

1. Run
======

``make sdf-sim`` was run on the routed layout of run 19 with the slow
corner's delays (late values) from its extracted parasitics, against the
RTL of the commit that layout was built from. clk_core ran at 1 ns on both
sides, seed 1. The mean clock arrival at the registers was 299.94 ps on
clk_core, 296.55 ps on clk_cfg and 173.00 ps on clk_dmd. The runs
``power_on``, ``errors`` and ``resets`` were added by hand.

2. Result
=========

Every netlist run that ended passed its own checks, and no setup or hold
miss fell outside the synchronizers and the reset windows. The traces of
``axi`` differ from the RTL's, as listed below.

=============  ==========  ===========  ======================  ===========
Run            RTL         Netlist      Outcome against RTL     Netlist time
=============  ==========  ===========  ======================  ===========
axi            BENCH PASS  BENCH PASS   reads differ            3 s
long_prefix    BENCH PASS  BENCH PASS   same                    1,292 s
power_on       BENCH PASS  BENCH PASS   same                    639 s
errors         BENCH PASS  BENCH PASS   same                    640 s
resets         BENCH PASS  timed out    not compared            3,600 s
=============  ==========  ===========  ======================  ===========

In ``axi`` all 838 writes and responses fell on the same clk_cfg edges, but
``cfg_irq`` rose one clk_cfg edge later in the netlist for 14 of its rises, and in
the sweep of an ``EVENT`` clear against ``EARLY_LAST`` one read changed::

   RTL       TRACE 2914 IRQ 1   TRACE 2915 R 00000004 0   TRACE 2949 R 00000000 0
   netlist   TRACE 2915 IRQ 1   TRACE 2915 R 00000000 0   TRACE 2949 R 00000004 0

In the other runs the same one-edge shift of ``cfg_irq`` and of polls
appeared, with the same final values.

3. Cause
========

A probe on ``event_delayed[2]`` and ``event_q[2]`` showed the core strobe on
the same clk_core edge in both runs. When that edge was itself a rising
clk_cfg edge, the RTL's ``event_q`` took the strobe on that edge, and the
netlist's two clk_core edges later. In the RTL, clk_cfg comes from the
divider register, so the clk_cfg registers run a delta after the clk_core
registers of the same edge have updated. The design tolerates the shift,
since every event is held for two clk_core cycles, but the RTL simulation
does not give the hardware's cycle.

4. Fix, not applied
===================

In a copy of ``pwe_clkctl.sv`` outside the repository, ``u_mux_cfg`` was
replaced by a ``pwe_clock_gate`` on ``clk_core_root``, enabled by
``cfg_phase`` with ``scan_mode`` as test enable. Its clock rises on the same
clk_core edges as the divider's. With that RTL as reference, ``axi`` matched
the netlist on all 1,877 trace lines and ``long_prefix`` matched in
outcome, so the timed-netlist comparison passed.

5. Not checked
==============

The ``resets`` netlist run reached the 3,600 s limit. Before that the link
model reported ``data word taken outside a message`` at 91,420.772 ns, which
was not diagnosed. It was diagnosed later as a reset domain
crossing in the hand-off read side (record "Core reset into the hand-off
read side"). ``workload``, ``sparse``, ``two_path``, ``margins`` and
``backpressure`` were not run on the netlist. Only the late delays of the
slow corner were used, at a 1 ns clk_core, with reset assertion arcs at 0.
