.. ===========================================================================
.. README.rst : release 1.1 clock ECO of pwe
.. ===========================================================================

==================================
pwe release 1.1: clk_cfg clock ECO
==================================

1. Change
=========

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
``tb/pwe_tb.sv``,            run ``axi`` checks the clk_cfg edge on which
``tb/README.rst``            status, events and ``cfg_irq`` take core
                             values (interface document, section 4.1)
clock controller unit        shift exit, the mode-change rule, clk_cfg
testbench                    around a configuration reset, and a scan_mode
                             change with every clock port low (review case
                             C13)
===========================  ==============================================

2. Layout edit
==============

The ECO is an edit of the routed, filled and signed-off 1.0 database
(``flow/eco_clock_target.tcl`` and ``flow/eco_clock.tcl``). There is no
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
4. Filler cells are removed in a window of 1.5 um around the old cfg mux.
   Every cell that was placed before is locked, so only the new cells are
   legalized, into the freed sites beside the clk_core root.
5. The nets that gained or lost a pin lose their wires and are routed
   again by incremental global and detailed routing. Filler cells fill
   the gaps, the supplies are connected, and the final report and GDS of
   the 1.0 flow follow.

The clk_cfg tree below the root net is unchanged, so matching the delay
to its root keeps clk_cfg's insertion on clk_core's and the clk_core and
clk_cfg boundary's timing close to that of 1.0. In shift mode
clk_cfg now takes clk_scan through the clk_core root, so its arrival is
the clk_core tree's, which the removed delay chain had been sized to
reach.

3. Goals
========

The ECO's sign-off configuration (``signoff/pwe_eco.toml``) includes the
same locked limits as 1.0, keeps the ports, pins, pin order and outline of
the 1.0 database frozen, and has these goals. They were set from the plan
above, after a trial of the edit script and before the first sign-off run
of the ECO.

==================  =====  ==================================================
Figure              Bound  Plan
==================  =====  ==================================================
``cells_added``     60     the gate and at most four delay buffers, and the
                           filler cells of the freed sites and the window
``cells_moved``     0      every cell placed before is locked
``nets_rerouted``   50     nine nets that are new or gain or lose a pin,
                           and neighbours that the router moves
==================  =====  ==================================================

4. Use
======

``make eco-gds`` builds the 1.0 layout if needed, then the patched
sources, their synthesis (``files.synth`` of the ECO's sign-off, for
equivalence) and the ECO's layout in ``build/pwe_eco``. ``make
eco-signoff`` runs the sign-off command on the ECO design, its own checks
and equivalence of its routed netlist with the patched RTL's synthesis.
``make signoff`` runs both releases in turn.
