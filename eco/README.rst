.. ===========================================================================
.. README.rst : release 1.1 clock ECO of pwe
.. ===========================================================================

============================================================
pwe release 1.1: clk_cfg clock and hand-off reset ECO
============================================================

Release 1.1 makes two changes to release 1.0, both as one edit of the
routed 1.0 database: clk_cfg from a clock gate (section 1), and the
isolation of the hand-off's clk_dmd side ahead of a core reset (section
2).

1. Clock change
===============

Release 1.1 takes clk_cfg from a clock gate on the clk_core root instead
of from the divider flip-flop of release 1.0. The gate
(``u_clkctl.u_gate_cfg``, the ``pwe_clock_gate`` wrapper) is clocked by
the root mux's output and opened by ``scan_mode`` as its test enable. Its
enable is the divider's next state, high in the clk_core cycle that ends
on a rising clk_cfg edge, like ``cfg_phase``. clk_cfg therefore rises with
every other rising clk_core edge, on the same edges as in 1.0, also around
a configuration reset, and is high for the first half of that clk_core
cycle, a quarter of its own period. In shift mode the gate is open and
clk_cfg is the clk_core root, which then carries clk_scan.

The phase flag that drives ``cfg_phase`` is not used as the enable,
because it clears asynchronously when ``rst_cfg_n`` falls. The gate's
latch could then take a change of its enable inside its window and
shorten a clk_cfg pulse. The divider has no reset and stops only through
its data input.

The change has two reasons. In a zero-delay simulation the gate's output
changes in the same time step as the clk_core root, ahead of every
register update, so the clk_cfg registers take clk_core data on the
hardware's edge; with the divider they took it one clk_cfg edge early. A
gate's output is also low whenever its clock is, so a change of
``scan_mode`` with every clock port low no longer moves clk_cfg.

2. Hand-off reset change
========================

In release 1.0 a core reset cleared the clk_dmd read pointers of the
hand-off FIFO at once, asynchronously to clk_dmd, while the output
register, which a core reset leaves alone, could load from their compare
with the synchronized write pointer. The pointer bits clear at slightly
different times, so the compare can pulse, and a clk_dmd edge inside the
pulse loads a stale word. On the routed 1.0 layout with slow-corner
delays such a word left the block outside a message.

In 1.1 the clk_dmd side is isolated first. ``core_ready``, a clk_core
register that falls at edge 3 of a core reset, passes a two-stage
synchronizer on clk_dmd (``u_handoff.u_core_ready_sync``, cleared by the
demodulator reset) whose output blocks every load of the output
register. The core reset passes six more clk_core registers
(``core_delay_n``) before it acts, at edge 9 instead of edge 3 and
released at edge 11 instead of 5. The six cycles (4.26 ns) exceed the
synchronizer's worst case of three clk_dmd cycles (3.05 ns) by more than
the crossing's bound of one clk_core period, so no clk_dmd edge can load
a word while the reset clears the pointers. The clear itself stays, so
that the pointers also agree when clk_dmd is stopped through the reset.
The new sequence is given in the interface document, section 6.2.

3. Sources
==========

The 1.0 sources, constraints and layout scripts are unchanged, so
``make`` still rebuilds and signs off the 1.0 database. The 1.1 changes
are kept in the patch ``pwe_eco.patch`` in this folder, against the 1.0
sources, which ``make eco-source`` applies to a copy in the build folder.

===========================  ==============================================
File                         Change in the patch
===========================  ==============================================
``rtl/pwe_clkctl.sv``        divider buffer and cfg root mux replaced by
                             the clock gate on the divider's next state
``constraints/func.sdc``     clk_cfg generated on the gate's output, found
                             by query, edges 1, 2 and 5 of clk_core
``constraints/shift.sdc``    ``rst_core_n`` timed on clk_scan
``rtl/pwe_clkctl.sv``,       six delay stages of the core reset,
``rtl/pwe.sv``,              ``core_ready`` low while the request is in
``rtl/pwe_handoff.sv``       them, its synchronizer on clk_dmd and the
                             blocked load
``tb/pwe_tb.sv``,            run ``reset_isolation`` checks the transfer
``tb/README.rst``            table of interface section 6.3 for 1.1; new
                             run ``reset_crossing``
``tb/pwe_tb_skew.sv``,       second top of ``reset_crossing`` in RTL runs:
``design.json``              the read pointer held through a clk_dmd edge
                             of the core reset, as the netlist's unequal
                             clearing; the run joins the bench's list
clock controller and         the core reset sequence of section 6.2, with
hand-off unit testbenches    48 resets of 4 to 14 cycles at random
                             offsets; no load in the hand-off's isolation
``tb/pwe_tb.sv``,            run ``axi`` checks the clk_cfg edge on which
``tb/README.rst``            status, events and ``cfg_irq`` take core
                             values (interface document, section 4.1)
clock controller unit        shift exit, the mode-change rule, clk_cfg
testbench                    around a configuration reset, and a scan_mode
                             change with every clock port low (review case
                             C13)
===========================  ==============================================

4. Layout edit
==============

The ECO is an edit of the routed, filled and signed-off 1.0 database
(``flow/eco_clock_target.tcl``, ``flow/eco_clock.tcl`` and
``flow/eco_reset.tcl``, which the second sources). There is no
new placement and no new clock tree. Its steps are these:

1. The delay from the clk_core root mux's output to the output of the
   cfg root mux, which drives the root of the clk_cfg tree, is measured
   at SS on the 1.0 database with placement wires and no derates. It is
   the target. The gate loads the clk_core root net and makes every
   clk_core branch later, so the clk_cfg tree is held to its 1.0 place
   behind the clk_core root rather than to its 1.0 arrival.
2. The cfg root mux and its select inverter, the divider buffer, the
   inverter between it and the divider and the six shift-mode delay
   buffers of the cfg mux's clk_scan input are removed, with the nets left
   without pins. The divider flip-flop and its next-state gate stay.
3. The clock gate (ICGx2) is added on the clk_core root net, with the
   divider's next-state net as enable and the cfg mux's ``scan_mode`` net
   as test enable. BUFx4 delay buffers are added behind it one at a
   time while each brings the delay to the clk_cfg tree's root net closer
   to the target, and the one behind the gate is sized among BUFx2 to BUFx4 in
   the three threshold flavours.
4. The hand-off isolation is added (``flow/eco_reset.tcl``). Six
   DFFHQNx1 flip-flops, each with an INVx1 on its output as synthesis maps
   the RTL's register, go between the request net and ``core_lead_n``,
   on ``core_lead_n``'s clock leaf. An INVx2 beside ``core_ready`` drives
   the wire to two DFFASRHQNx1 beside ``ho_valid``, on its clk_dmd leaf
   and demodulator reset net, with an INVx1 between them and a TIEHIx1 on
   their set pins. An OR2x2 joins the second stage's QN to the inverted
   FIFO compare ahead of the load enable's OR. The script checks that the
   inverter it is given reads ``fetch_ptr`` and drives that OR alone.
5. Filler cells are removed in a window of 1.5 um around the old cfg mux
   and of 3 um around each cell that a new one joins. Every cell that was
   placed before is locked, so only the new cells are legalized, into the
   freed sites.
6. The nets that gained or lost a pin lose their wires and are routed
   again by incremental global and detailed routing. Filler cells fill
   the gaps, the supplies are connected, and the final report and GDS of
   the 1.0 flow follow.

The clk_cfg tree below the root net is unchanged, so matching the delay
to its root keeps clk_cfg's insertion on clk_core's and the clk_core and
clk_cfg boundary's timing close to that of 1.0. In shift mode
clk_cfg now takes clk_scan through the clk_core root, so its arrival is
the clk_core tree's, which the removed delay chain had been sized to
reach.

5. Goals
========

The ECO's sign-off configuration (``signoff/pwe_eco.toml``) includes the
same locked limits as 1.0, keeps the ports, pins, pin order and outline of
the 1.0 database frozen, and has these goals. They were set from the plan
for the clock change, after a trial of the edit script and before the
first sign-off run of the ECO, and were kept when the hand-off isolation
joined the ECO. Its plan adds 18 cells and about 24 nets that are new or
gain or lose a pin, which stays within them.

==================  =====  ==================================================
Figure              Bound  Plan
==================  =====  ==================================================
``cells_added``     60     the gate and at most four delay buffers, and the
                           filler cells of the freed sites and the window
``cells_moved``     0      every cell placed before is locked
``nets_rerouted``   50     nine nets that are new or gain or lose a pin,
                           and neighbours that the router moves
==================  =====  ==================================================

6. Use
======

``make eco-gds`` builds the 1.0 layout if needed, then the patched
sources, their synthesis (``files.synth`` of the ECO's sign-off, for
equivalence) and the ECO's layout in ``build/pwe_eco``. ``make
eco-signoff`` runs the sign-off command on the ECO design, its own checks
and equivalence of its routed netlist with the patched RTL's synthesis.
``make signoff`` runs both releases in turn.
