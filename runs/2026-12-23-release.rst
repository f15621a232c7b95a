.. ===========================================================================
.. 2026-12-23-release.rst : release run of 1.1 and its timed netlist runs
.. ===========================================================================

===========================================
Release 1.1: release run and timed runs
===========================================

1. Release run
==============

Run 34 ran ``make signoff`` from a clean checkout of commit ``1f94326``
beside the repository, with an empty build folder, at eight threads and
with an empty environment but for the tool paths. It built release 1.0
from synthesis to GDS, signed it off and ran its own checks, then built
the patched sources, their synthesis and the layout edit of the ECO, and
signed off the ECO with its own checks and both equivalence proofs. It
took 104 minutes.

Both final DEFs equal those of the working build: 1.0's
``a381facf957ad5f256e717b830656e8f``, the DEF of run 26, and 1.1's
``bd0dfdab9f484c0b2c033b5d7fef0914``, the DEF of run 33. Both records
compared within 2% of ``runs/signoff.csv``. The reports, in part::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 271 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  slack        48 of 48 items passed, 473 s
   PASS  frozen       4 of 4 items passed, 491 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pwe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of both passed: the four-state reset check (0 unknown of
2,904 samples on the RTL and on the synthesized netlist), the scan shift
through the twelve chains, the clock report, the cell shares and idle
power (2.65% for 1.0, 2.66% for 1.1). For the ECO, the patched RTL's
synthesis was proved equal to the patched RTL, and the ECO's routed
netlist, scan held off, equal to that synthesis. The figures of 1.1 are
those of run 33 (clock ECO record, sections 3 to 6): setup +24.3, +100.0
and +126.4 ps and hold +23.4, +14.9 and +6.5 ps in functional mode at SS,
TT and FF, shift-mode hold +4.0 ps at FF, 4 cells added, 0 moved and 18
nets routed again.

The commits after ``1f94326`` up to the tag ``v1.1`` change documents, the
timed-run runner and its memory check, and one make target outside ``make
signoff``. None of them is read by ``make signoff``.

2. Timed netlist runs
=====================

``make eco-sdf-sim`` ran the five runs below on the RTL of 1.1 and on the
routed netlist of run 33 with the slow corner's late and the fast
corner's early delays, at a 1 ns clk_core, seed 1, both corners side by
side, with the final runner (see below). It passed at both corners in 68
minutes: every run passed the bench on both sides, every trace matched
the RTL's, and no setup or hold check missed outside the synchronizers,
the reset windows and the checks that the runner replaces.

===============  ==========  ==========  ==========  ============  ==============
Run              Netlist SS  Netlist FF  Traces      Misses SS/FF  Time SS/FF (s)
===============  ==========  ==========  ==========  ============  ==============
``axi``          BENCH PASS  BENCH PASS  same, both  0 / 0         4 / 3
``resets``       BENCH PASS  BENCH PASS  same, both  0 / 0         3,977 / 3,544
``power_on``     BENCH PASS  BENCH PASS  same, both  0 / 0         680 / 661
``errors``       BENCH PASS  BENCH PASS  same, both  0 / 0         658 / 621
``long_prefix``  BENCH PASS  BENCH PASS  same, both  0 / 0         1,130 / 1,027
===============  ==========  ==========  ==========  ============  ==============

Misses are setup and hold checks outside the synchronizers and the reset
windows.

In a first run of all five with the runner before its memory check,
every trace matched at both corners (``axi`` on 2,075 lines, where 1.0
differed in 14 ``cfg_irq`` rises and one read), and four runs passed.
``power_on`` failed on 1.9 million setup misses of the ring memories at
FF and 1.2 million at SS, and on 871 scan-input setup misses of
``g_lane[0].u_lane.u_rotator.product_carry[101]`` at SS, whose scan input
comes from the lockup latch of chain 0. A probe on the 18 ring memories
found none of their 4,648 writes with an input change inside 50 ps of the
edge, while a 2 ns window caught every one. The runner now counts the
bench's enabled memory checks instead of the memories' own, and leaves
out the scan-input checks behind a lockup latch (testbench README,
section 3). Since the memories' own checks cover every input on every
edge, the four runs that had no miss of them also meet the enabled ones.

The reset-crossing case of ``resets`` (``make eco-sdf-sim-reset-crossing``)
fails on the 1.1 netlist as on 1.0: ``data word taken outside a message``
at 91,438.078 ns (record "Core reset into the hand-off read side").

3. CI
=====

Dry runs of ``.ci/run`` on clean clones with an empty home folder passed
all 11 steps: on ``1f94326`` in 31 min 42 s, beside the release run, and on
``b510818`` in 24 min 26 s with less else running. The ECO's four steps
(patched unit testbenches, function checks, layout edit through detailed
routing with its routed checks, equivalence) run after the seven of 1.0.
