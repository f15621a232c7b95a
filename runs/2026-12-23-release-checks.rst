.. ===========================================================================
.. 2026-12-23-release-checks.rst : checks of release 1.1 after run 37
.. ===========================================================================

==================================
Checks of release 1.1 after run 37
==================================

1. CI on a full disk
====================

CI ran the eleven steps on commit ``1af2021`` and failed two of them,
``eco_flow`` and ``eco_equivalence``, after 1,118 s. Both stopped in the
synthesis of the patched RTL when the disk filled::

   ERROR: [FLOW-003] can't write build/pwe_eco/synth/stages/swept.v: No space left on device (os error 28)

The disk was shared with the working build folders and the clones of
earlier release runs, which left 5.5 GB free. A CI run writes about 6 GB
into ``build/``. The old clones were deleted, and ``scripts/ci.sh`` now
prints the free space before the first step and stops with a plain
failure below 12 GB (seen to fail with the limit raised to 100,000 GB).
It prints the size of ``build/`` at the end.

2. The ECO's final report
=========================

The ECO's final report gave +56.9 ps of setup slack at SS where the
sign-off gave +24.3 ps. Its worst path, into
``u_fft.u_stage3.g_twiddle.prod_sum[1][26]``, had every cell and wire
5% faster on the launch side than the sign-off's timing of it. The layout
edit lifts the derates to match the clk_cfg tree root against the
released layout, and wrote the constraints for the final report after
that, so the report timed the design with no derate. The same database
and parasitics, timed in a session of their own, gave:

======================================  ================  =========================
Constraints and parasitics              Worst setup, SS   ``u_solver.ir_high[18]``
======================================  ================  =========================
ECO's functional SDC, layout's SPEF     +18.3 ps          +25.9 ps
ECO's functional SDC, sign-off's SPEF   +24.3 ps          +24.3 ps
Written SDC without derates             +56.9 ps          +64.8 ps
======================================  ================  =========================

The edit now reads the constraints again before it writes them, and its
rule fails when the written file has no ``set_timing_derate`` (seen to
fail on the earlier file). The final stage's stamp now includes the
routed stage's constraints, since a change of them alone had left the old
report in place. The edited database and both final DEFs are unchanged.
The final report of 1.1 now gives +18.3 ps setup and +23.3 ps hold at SS
and +7.1 ps hold at FF, against 1.0's +15.4, +23.3 and +7.4 ps. The
remaining gap to the sign-off is the two extractions' difference, as for
1.0.

3. Timed scan shift of 1.1
==========================

``make eco-scan-sim-timed`` (new) writes the shift-mode SDF of the 1.1
database with the ECO's shift constraints and shifts the twelve chains of
1.0, which the ECO did not change, in the three patterns with the late
delays at SS and the early delays at FF. It ran in the working build on
the database of run 37's DEF:

======  ======  ==========  ==============  ============  ======
Corner  Delays  Mismatches  Instances with  Check misses  Time
                            delays
======  ======  ==========  ==============  ============  ======
SS      max     0           91,447          0             about 5 min
FF      min     0           91,447          0             about 5 min
======  ======  ==========  ==============  ============  ======

The other 840 instances are tie cells. The 21 cells of the hand-off
isolation are annotated but, like the clk_cfg gate, not on a chain.

4. Timed netlist runs with the new runner
=========================================

``make eco-sdf-sim`` ran all five runs again at SS and FF with the
runner that treats the clk_dmd read side as in reset for 12 clk_core
cycles after a reset port falls (record "Hand-off reset isolation in the
1.1 ECO", section 5). Beside it, the reset-crossing case ran for the
first time with the fast corner's early delays (``make
eco-sdf-sim-reset-crossing SDF_CROSSING_CORNER=ff``; this run used the
runner's command that the target gives, outside make, while the other
runs held the build folder). Every run passed with every trace the RTL's
and no timing-check miss off the synchronizers and reset windows:

===========================  ==========  ==========  ==============  ==============
Run                          Netlist SS  Netlist FF  Misses left     Time SS/FF (s)
                                                     out, SS/FF
===========================  ==========  ==========  ==============  ==============
``axi``                      BENCH PASS  BENCH PASS  0 / 0           3 / 2
``resets``                   BENCH PASS  BENCH PASS  353 / 178       3,332 / 3,202
``power_on``                 BENCH PASS  BENCH PASS  1,238,407 /     502 / 472
                                                     1,887,563
``errors``                   BENCH PASS  BENCH PASS  52 / 24         782 / 460
``long_prefix``              BENCH PASS  BENCH PASS  98 / 48         1,142 / 926
``resets``, core reset       run 37      BENCH PASS  352 / 174       4,392 / 3,126
lagged 14 cycles
===========================  ==========  ==========  ==============  ==============

Misses left out are those in the synchronizers and reset windows and
those of the checks that the runner replaces. Most of ``power_on``'s are
the ring memories' own checks, which the bench's enabled memory checks
stand in for (record "Release 1.1: release run and timed runs", section 2).
The runs took less time than run 37's because fewer ran side by side.

5. Release run
==============

Run 38 ran ``make signoff`` from a clean checkout of commit ``76b04f4``
beside the repository, with an empty build folder, eight threads and an
empty environment but for the tool paths. It passed every part in 75
minutes. The reports, in part::

   SIGNOFF PASS pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        18 of 18 items passed, 151 s
   PASS  slack        48 of 48 items passed, 251 s
   PASS  frozen       4 of 4 items passed, 266 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pwe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   reset_crossing with skew: bench pass, expected pass
   reset_crossing with skew: bench fail, expected fail
   equivalence: equivalent, routed netlist with scan held off

Both final DEFs equal run 37's and the working build's (1.0
``a381facf957ad5f256e717b830656e8f``, 1.1
``a6e55240f7399a0bd1a18896dd70ba91``), and every sign-off figure and the
figures that the sign-off records in ``runs/signoff.csv`` equal run 37's
(setup +24.3 ps and hold +23.4 ps at SS, hold +6.5 ps at FF, shift hold
+4.0 ps at FF). The ECO's final report gave +18.3 ps setup at SS and
+7.1 ps hold at FF (section 2).

6. CI
=====

Dry runs of ``.ci/run`` on clean clones with an empty home folder passed
all 11 steps: on ``306646b`` in 22 min, and on ``66b8112``, which holds
every change of sections 1 and 2, in 27 min, with 82 GB free and 5.9 GB
written to ``build/``. The commits after it change only documents.

7. Not checked or failed
========================

* The reset-crossing case ran only at a lag of 14 clk_core cycles, now at
  both corners. ``reset_isolation`` was not run on the netlist.
* The timed shift checks the chains of 1.0 on the 1.1 netlist. The new
  flip-flops of 1.1 are not on a chain.
