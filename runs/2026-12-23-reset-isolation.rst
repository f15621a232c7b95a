.. ===========================================================================
.. 2026-12-23-reset-isolation.rst : hand-off reset isolation in the 1.1 ECO
.. ===========================================================================

==========================================
Hand-off reset isolation in the 1.1 ECO
==========================================

1. Change
=========

A core reset cleared the clk_dmd read pointers of the hand-off FIFO
asynchronously to clk_dmd while the output register could load from their
compare (record "Core reset into the hand-off read side"). Release 1.1 now
isolates the clk_dmd side first. ``core_ready``, which falls at clk_core
edge 3 of a core reset, passes a two-stage synchronizer on clk_dmd whose
output blocks every load, and the core reset passes six more clk_core
flip-flops before it acts, at edge 9 instead of edge 3. The lead of six
cycles (4,255 ps) covers the synchronizer's three clk_dmd cycles (3,052
ps) and the crossing's bound of one clk_core period (709 ps). The clear of
the read pointers stays, so that they agree also when clk_dmd is stopped
through the reset.

In the first version ``core_ready`` followed the synchronized request
alone. A reset pulse of four to six clk_core cycles, which the interface
document allows, then left the delay line before the reset acted, and
``core_ready`` rose again at edges 7 to 9, lifting both isolations while
the reset cleared the pointers. The testbench, written to the interface
document, and the review found it independently (design review, section
8, F1). ``core_ready`` now also waits for every delay stage and
``core_lead_n``.

2. Tests
========

=====================================  ==================================  ==========================
Test                                   On the 1.1 RTL                      On the 1.0 RTL or first
                                                                           1.1 version
=====================================  ==================================  ==========================
``reset_crossing`` with the read       pass: the pointer held at 5 for     fails on 1.0: data word
pointer held through a clk_dmd edge    two clk_dmd edges, no stray word    taken outside a message
(``make eco-reset-skew``)                                                  at 78,872.904 ns
Clock controller unit testbench: the   pass                                first version: 229 errors,
sequence of interface section 6.2                                          all on pulses of 4 to 6
and 48 resets of 4 to 14 cycles                                            cycles
``reset_isolation``: the transfer      pass                                first version: ``CTRL``
table of section 6.3                                                       answered OKAY in the
                                                                           isolation, arm lost
Hand-off unit testbench: no load from  pass                                fails with a load that
the third clk_dmd edge of the                                              ignores the isolation
isolation
Eleven bench runs of 1.0 and           all pass                            not run
``reset_crossing`` without the skew
=====================================  ==================================  ==========================

A zero-delay simulation clears the pointer bits together, so
``reset_crossing`` holds the read pointer at its old value for 1.1
clk_dmd periods from the clear, as the netlist's unequal clearing does for
about 180 ps. The skew module names RTL signals and runs only on the RTL.
The sign-off command runs ``reset_crossing`` without it, as a plain core
reset during a pass.

3. Layout edit
==============

Run 35 edited the routed 1.0 database with the clock change and this one
in one session (``flow/eco_clock.tcl`` and ``flow/eco_reset.tcl``). The
isolation added 21 cells:

========================================  ===================  ===================
Cells                                     Place                Connections
========================================  ===================  ===================
6 DFFHQNx1 and 6 INVx1 (delay stages)     beside core_lead_n,  clk_core leaf of
                                          x 234.5 to 236.4 um  core_lead_n
2 NOR3x1 and 1 AND4x1 (core_ready's       beside core_ready,   delay stages and
next state)                               x 260.0 to 261.0 um  core_lead_n
INVx2 (core_ready to the hand-off)        beside core_ready    136 um wire
2 DFFASRHQNx1, INVx1, TIEHIx1             beside ho_valid,     clk_dmd leaf and
(synchronizer)                            x 334.1 to 335.4 um  reset of ho_valid
OR2x2 (load block)                        beside the load      the FIFO compare
                                          enable's OR          inverter
========================================  ===================  ===================

Every cell was legalized into freed filler sites with the placed cells
locked, the router left 0 violations, and 38 nets were routed again
besides the 9 deleted. The patched RTL's synthesis was proved equal to the
RTL, and the routed netlist, scan held off, equal to that synthesis.

4. Sign-off
===========

The working build's sign-off of the ECO design passed 29 checks and
failed ``record`` on ``excepted_endpoints``: 5,094 against 5,092, the two
new endpoints of the synchronizer's first stage. The record was brought
to the new run. Against run 33 (the clock change alone):

====================================  ========================  ========================
Figure                                Run 33                    Run 35
====================================  ========================  ========================
Setup SS / TT / FF, functional (ps)   +24.3 / +100.0 / +126.4   +24.3 / +100.0 / +126.4
Hold SS / TT / FF, functional (ps)    +23.4 / +14.9 / +6.5      +23.4 / +14.9 / +6.5
Hold SS / FF, shift (ps)              +23.4 / +4.0              +18.6 / +4.0
Cells added / moved, nets rerouted    4 / 0, 18                 25 / 0, 50
Placed cells                          92,228                    92,249
Power (mW)                            106.5                     106.5
Synthesized cells (sign-off count)    79,530                    78,615
====================================  ========================  ========================

``nets_rerouted`` meets its goal of 50 with no margin left. The goals were
set for the clock change before its first sign-off and were not changed.

5. Timed netlist runs
=====================

``make eco-sdf-sim-reset-crossing`` ran ``resets`` with the first core
reset 14 clk_core cycles later, on the RTL of 1.1 and on run 35's routed
netlist with the slow corner's late delays, at a 1 ns clk_core and seed
1. The netlist run passed in 4,392 s with every trace the RTL's and no
timing-check miss outside the synchronizers and reset windows (352 in
them). The same case put a stray word on the link on the 1.0 netlist and
on the first 1.1 netlist.

``make eco-sdf-sim`` ran the five runs of the clock change on the same
netlist at both corners side by side, beside the case above:

===============  ==========  ==========  ==========  ============  ==============
Run              Netlist SS  Netlist FF  Traces      Misses SS/FF  Time SS/FF (s)
===============  ==========  ==========  ==========  ============  ==============
``axi``          BENCH PASS  BENCH PASS  same, both  0 / 0         4 / 4
``resets``       BENCH PASS  BENCH PASS  same, both  1 / 0         4,480 / 4,235
``power_on``     BENCH PASS  BENCH PASS  same, both  0 / 0         801 / 748
``errors``       BENCH PASS  BENCH PASS  same, both  0 / 0         1,265 / 700
``long_prefix``  BENCH PASS  BENCH PASS  same, both  0 / 0         1,593 / 1,331
===============  ==========  ==========  ==========  ============  ==============

The one miss at SS was a hold check of
``u_handoff.u_write_sync.sync_stage2[0]``, 18 ps after a clk_dmd edge and
9.45 ns after ``rst_core_n`` fell, when the delayed core reset cleared the
write pointer synchronizer's first stage while it also cleared this
stage. The runner's reset window of 2 ns after a reset port falls
followed 1.0's timing. It now counts misses of the clk_dmd read side
within 12 clk_core cycles of a reset port falling as reset misses; the
filter was seen to keep a miss of another flip-flop and one of the read
side 30 ns later.

With the new runner the SS ``resets`` run passed again in 3,848 s, with
every trace the RTL's and no miss off the synchronizers (353 in them).
The route checks of the ECO database (CI's layout step on a clean clone of
``a8da92b``) give +18.3 ps setup at SS with estimated parasitics, where run
33 gave +19.8, and +7.1 ps hold at FF.

6. Release runs
===============

Run 36 ran ``make signoff`` from a clean checkout of commit ``315e971``
beside the repository, with an empty build folder, eight threads and an
empty environment but for the tool paths. It gave SIGNOFF PASS on
``pwe`` (29 passed) and on ``pwe-eco`` (30 passed, goals and record
included), and every own check and both equivalence proofs of each
passed, but ``make eco-reset-skew`` failed to run: the runner was given a
relative output folder and its simulator found no file list. The runner
now makes the folder absolute (commit ``a8da92b``).

Run 37 ran the same on commit ``a8da92b`` in 80 minutes, and every part
passed. The reports, in part::

   SIGNOFF PASS pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  bench        18 of 18 items passed, 140 s
   PASS  crossings    12 of 12 items passed, 155 s
   PASS  slack        48 of 48 items passed, 233 s
   PASS  frozen       4 of 4 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pwe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   reset_crossing with skew: bench pass, expected pass
   reset_crossing with skew: bench fail, expected fail
   equivalence: equivalent (synthesis), equivalent (routed netlist, scan held off)

Both final DEFs equal the
working build's and run 36's: 1.0's ``a381facf957ad5f256e717b830656e8f``,
unchanged since run 26, and 1.1's ``a6e55240f7399a0bd1a18896dd70ba91``.
The figures of 1.1, from the sign-off command and the own checks:

====================================  ==========================================
Figure                                Run 37
====================================  ==========================================
Setup, functional, SS / TT / FF       +24.3 / +100.0 / +126.4 ps
Hold, functional, SS / TT / FF        +23.4 / +14.9 / +6.5 ps
Setup / hold, shift, SS               +644.3 / +18.6 ps; hold at FF +4.0 ps
Slew, clock slew                      257.7 ps worst, 37.1 ps
clk_core insertion and skew, SS       289.7 to 347.2 ps, 57.5 ps (TT 55.1, FF
                                      55.8)
clk_cfg insertion and skew, SS        298.8 to 308.9 ps, 10.1 ps
clk_dmd insertion and skew, SS        212.3 to 214.7 ps, 2.4 ps (1.0: 1.4)
Memory lead, SS                       -29.0 to 26.7 ps
Static drop VDD / VSS                 1.68% / 1.65%
Power                                 106.5 mW
Idle power, capture / replay          2.69% at TT
Hold buffers, SLVT                    0.97% of the area, 7.23% of the cells
Scan shift                            12 chains, three patterns, 0 mismatches
Four-state reset check                0 unknown of 2,904 samples
Equivalence                           RTL = synthesis = routed netlist, proved
Reset skew run                        pass on 1.1, stray word on 1.0
====================================  ==========================================

The two new flip-flops on the clk_dmd leaf of ``ho_valid`` widen clk_dmd's
skew by 1.0 ps; the six on ``core_lead_n``'s leaf leave clk_core's skew
unchanged.

7. CI
=====

A dry run of ``.ci/run`` on a clean clone of ``a8da92b`` with an empty home
folder passed all 11 steps in 31 min 15 s, beside run 37. Its step
``eco_unit`` now also runs ``make eco-reset-skew``.

8. Not checked or failed
========================

* ``nets_rerouted`` meets its goal of 50 with no margin, so any further
  change of the ECO needs a new plan.
* Only the slow corner's late delays ran the reset-crossing case, and
  only at a lag of 14 clk_core cycles. ``reset_isolation``, whose short
  core resets meet the isolation's edges, was not run on the netlist.
* The lead of six clk_core cycles was checked by reasoning from the
  constraints' bound and the clock trees, not by a timed run at a slow
  clk_dmd. clk_dmd stopped and restarted close to a core reset is covered
  by neither (design review, F3).
* The new delay stages and the synchronizer are not on a scan chain.
* The runner's timing-check window was widened for the read side only
  (section 5); the other four runs at SS and all five at FF were not run
  again with the new runner, since none had a miss that it changes.
