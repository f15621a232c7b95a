.. ===========================================================================
.. 2026-12-22-route-checks.rst : the routed-flow checks on bad inputs
.. ===========================================================================

==================================
Routed-flow checks on bad inputs
==================================

1. Checks
=========

``make route-checks`` reads the routed database afresh in the layout tool
(``flow/route_checks.tcl``), writes ``checks.rpt`` beside it, and
``scripts/check_flow.py`` judges that report with the router's marker report.
``make ci-flow`` runs it after the floorplan check and the early sign-off run.
Negative slack and router markers pass only where ``signoff/pending`` lists
them under sign-off's own keys. Every other fault fails.

2. Runs
=======

Each check was run once on an input made bad on purpose, on the routed trial
netlist. The results are listed below.

==========================================  ============================================  ========
Bad input                                   Lines that failed                             Result
==========================================  ============================================  ========
31 router markers left (shorts on M4)       extraction_failures 1, slack lines missing,   FAIL
                                            7 Cut_Spacing/V4 markers and 6 more kinds
constraint on a port that does not exist    unmatched_constraints 1                       FAIL
hand-off output delays left out             unconstrained_endpoints 131                   FAIL
macro moved onto another, one cell's VDD    illegal_macros 2, unconnected_supply_pins 1,  FAIL
pin disconnected, one net's wires removed   unrouted_nets 1, extraction_failures 1
clean route, negative slack not pending     setup_slack_slow_ps -24.8,                    FAIL
                                            hold_slack_fast_ps -4.3
the same, both slack keys in a pending      none                                          PASS
file
==========================================  ============================================  ========

The checks report of the clean route read as below.

::

   unmatched_constraints      0
   unconstrained_endpoints    0
   macros                     46
   illegal_macros             0
   unconnected_supply_pins    0
   power_grid_faults          0
   unrouted_nets              0
   extraction_failures        0
   setup_slack_slow_ps        -24.8
   hold_slack_slow_ps         23.9
   setup_slack_fast_ps        171.8
   hold_slack_fast_ps         -4.3

3. Not checked
==============

Shift mode is not timed here, since the flow repairs the functional mode only.
The power grid check takes the grid as joined wherever the tool's own check
passes, and it does not judge drop.
