.. ===========================================================================
.. 2026-12-22-release.rst : the layout with reset isolation, and release 1.0
.. ===========================================================================

=============================================
Layout with reset isolation, and release 1.0
=============================================

1. Runs
=======

Run 26 took the RTL with the reset synchronization of review case S5
(commit ``7becf5c`` and the crossing entry of ``82ea3ba``) through the flow
at commit ``50b16b1`` with eight threads, and then through ``make signoff``:
the whole sign-off command and the project's own checks. Run 27 is the
same commit with four threads (``make gds NUM_CORES=4``), to see whether
the closure rests on one thread count. Runs 28 to 30 are whole sign-offs
from clean checkouts with empty build folders, and run 30 is the release
run (section 5).

2. Run 26: whole sign-off
=========================

The flow's final report gave +15.4 ps of setup slack at SS and +7.4 ps of
hold slack at FF. Synthesis gave 78,792 cells, of which the sign-off counts
78,754 (78,535 logic cells, buffers and ties aside); 92,234 cells are
placed, on 13,630 um2 of standard-cell area.

The sign-off command passed 28 checks, had nothing to judge in five
(frozen, antenna, rebuilt, levels, faults) and failed one:

::

   FAIL  record       18 of 21 items passed, 0 s
           fail excepted_endpoints: 5092, recorded as 5096 (within 0.02)
           fail hold_slack_ns: 0.004222, recorded as -0.18656 (within 0.0142)
           fail setup_slack_ns: 0.020897, recorded as 0.005315 (within 0.0142)
   SIGNOFF FAIL pwe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures were those of run 19, before the shift-mode hold
and setup work, so the record check failed on figures that had moved the
right way. Every other group passed, among them slack (48 items), electrical
(13), clocks (19), crossings (12), gatesim (20), equiv (6), drc, lvs, ir and
power. The own checks all passed: the four-state reset check on the RTL and
the synthesized netlist (0 unknown of 2,904 samples), the scan shift of the
twelve chains in three patterns with no mismatch, the clock report (skew
57.5, 55.2 and 55.6 ps on clk_core at SS, TT and FF), the cell shares
(hold buffers 0.97%, SLVT 7.23%) and idle power (2.65%).

The sign-off figures, from its report:

=======================================  =========  =========  =========
Figure                                   SS         TT         FF
=======================================  =========  =========  =========
Setup slack, func (ps)                   +20.9      +100.0     +126.4
Hold slack, func (ps)                    +23.4      +14.9      +6.5
Setup slack, shift (ps)                  +644.3     +665.4     +677.5
Hold slack, shift (ps)                   +23.4      +14.9      +4.2
Worst slew (ps, limit 320)               257.7      214.4      200.3
=======================================  =========  =========  =========

The clock figures of run 26 are in the table of the runs list, section 2.
The memory clock pins lead the flip-flops' mean by at most 26.7 ps at SS,
1.7 ps over the planned 25 ps, while every domain stays within its skew
limit; no further change was made for it.

3. Setup at one thread count
============================

Run 19 had 5.3 ps of setup slack at twelve threads and missed by 21.9 ps
at four, so the closure looked like the luck of one thread count. Runs 26
and 27 wrote the same final DEF (MD5 ``a381facf957ad5f256e717b830656e8f``)
at eight and four threads, and their final reports agree to the digit:
the flow now repeats exactly whatever the thread count. The setup and hold
rounds on the routed database (``flow/eco.tcl``) made the difference
since run 19, as the closure record describes.

The five worst setup paths of the sign-off's SS report (+20.9 to +23.4
ps) are all one class: the copy of the configuration into
``u_sequencer.cfg`` at the arm, from ``u_regs.win_q`` on clk_cfg through
about 13 levels of window selection. Each such
endpoint carries three hold buffers after its scan mux, about 126 ps at SS
on the worst one (``hold29944``, ``hold33307``, ``hold33595``). The class
is unchanged from the closure record (section 5); moving these buffers off
the functional branch was not tried, and the endpoints' own hold slack was
not read.

4. Recorded sign-off
====================

The whole sign-off ran again on the run-26 layout with ``--record``, from
the working tree of commit ``ab52f91`` (later commits change no input of
the layout or of the bench's runs):

::

   PASS  slack        48 of 48 items passed, 410 s
   PASS  electrical   13 of 13 items passed, 396 s
   PASS  clocks       19 of 19 items passed, 1280 s
   PASS  mutants      2 of 2 items passed, 1470 s
   PASS  rtl          7 of 7 items passed, 1816 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of section 2, and they are the ones now in
``runs/signoff.csv``.

5. Release
==========

Three runs of ``make signoff`` started from a clean checkout of main with
an empty build folder, each building synthesis, layout and GDS, then the
whole sign-off command with ``--record``, then the project's own checks.
All three wrote the final DEF of run 26 (MD5
``a381facf957ad5f256e717b830656e8f``), and ``runs/signoff.csv`` came out
unchanged. The runs are listed below.

=====  ===========  =======  ==============================================
Run    Commit       Threads  Result
=====  ===========  =======  ==============================================
28     ``89307a3``  8        SIGNOFF PASS, 27 passed; lock not applicable,
                             since the checkout lay where no lock was found;
                             own checks pass
29     ``49c212d``  7        SIGNOFF PASS, 28 passed, lock included; own
                             checks pass
30     ``9a0a3dd``  8        SIGNOFF PASS, 28 passed, lock included; own
                             checks, ``make equivalence`` and ``make views``
                             pass
=====  ===========  =======  ==============================================

Run 30 is the release run. Its report, in part:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        48 of 48 items passed, 308 s
   PASS  clocks       19 of 19 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  rtl          7 of 7 items passed, 1181 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's 17 runs include ``reset_isolation``, so review case S5 is now
in a whole sign-off. Every figure of the report equals that of run 26 in
section 2: setup +20.9, +100.0 and +126.4 ps and hold +23.4, +14.9 and
+6.5 ps in functional mode at SS, TT and FF, shift-mode hold +4.2 ps at
FF, 78,754 synthesized and 92,234 placed cells, 106.5 mW and 1.68% static
drop. The own checks gave the figures of run 26 as well: 0 unknown of
2,904 samples in the four-state reset check, twelve chains shifted in
three patterns with no mismatch, clk_core skew 57.5, 55.2 and 55.6 ps,
hold buffers 0.97%, SLVT 7.23% and idle power 2.65%. ``make equivalence``
proved the synthesized netlist equal to the RTL and the routed netlist
equal to the synthesized one, and ``make views`` wrote and read back the
hand-off views of this build (``runs/2026-12-22-views.rst``).

Release 1.0 is commit ``9a0a3dd``, tagged ``v1.0``. The commits after it
change documents, add the timed scan shift simulation below, and change
no input of the layout.

6. Timed scan shift after the release
=====================================

``make scan-sim-timed`` was added after the release for review case C11
and run on a copy of the run-30 build folder, in which no stage was
rebuilt. It wrote the shift-mode SDF of the final database at SS and at
FF and shifted the twelve chains in three patterns each with the late and
the early delays.

======  ======  ==========  ==============  ============  ======
Corner  Delays  Mismatches  Instances with  Check misses  Time
                            delays
======  ======  ==========  ==============  ============  ======
SS      max     0           91,433          0             300 s
FF      min     0           91,433          0             321 s
======  ======  ==========  ==============  ============  ======

The other 839 instances are tie cells, which have no timing arcs. A copy
of the FF file with one leaf clock buffer 300 ps slower failed with chain
mismatches and 289 check misses, one with the seven clk_rx delay-chain
buffers at 0 ps failed with hold misses at 12 ring memories, and one with
a delay-chain buffer's entry deleted failed its annotation count
(``tools/README.rst``, section 6).
