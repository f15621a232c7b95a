.. ===========================================================================
.. 2026-12-25-reset-crossings.rst : reset crossings, check derate, new layout
.. ===========================================================================

=====================================================
Reset crossings, memory check derate and a new layout
=====================================================

1. Faults and fixes
===================

Four faults were found in the design and in the evidence for it. Their
fixes went into one new layout, with the 1.3 changes that main already
held (memories idle in shift mode, spare groups).

* After a short ``rst_dmd_n`` pulse, ``ho_valid`` rose again with the pin,
  because the gate on the port took the pin alone and the output
  register's own clear takes 779 ps at SS through the clk_dmd reset tree.
  A second demodulator reset synchronizer now drives only the gate, so
  ``ho_valid`` is low from the pin's fall until the clk_dmd logic has left
  reset.
* A receive reset cleared the clk_rx sample register, which the core
  reads without a synchronizer, so a clear landing on the take of the last
  word could give the core's readers different words. The register now has
  no reset. The receive reset stops its loads and reaches the core as a
  running flag (``rx_up``) through the core's synchronizer, and the toggle
  is cleared only while that flag is low. The sign-off entry that let the
  receive reset state enter the core without a ``to`` list is gone, and
  ``rx_up`` is a listed synchronizer source. A first version let the core
  see the receive side running two clk_rx edges before the loads started,
  so an ``ARM`` in that window lost a word (found by the bench author's
  scratch bench, 4,695 of 4,696 words). It was mended before it was
  committed: loads start on the edge on which ``rx_up`` rises.
* The memories' 10% derate reached their delay arcs only. Both modes now
  derate the setup and hold checks at their pins as well
  (``-cell_check``, early and late 1.10; the timer applies the early factor
  to hold checks, which a small test in the timer showed: 50 to 45 ps with
  an early 0.90, 55 ps with 1.10).
* The timed netlist runs excused misses too widely, ran clk_core at 1 ns
  and had no clear arcs (section 6).

The other registers that one domain's reset clears and another domain
reads were looked for by reading the RTL and the sign-off crossing list.
The hand-off's Gray pointers, link state and core isolation are read
through synchronizers, the FIFO words behind the synchronized write
pointer, and the core and configuration resets act only behind the
isolation of the interface document, section 6.2. No other such register
without a scheme was found.

The receive side's sample register is now made of scan flip-flops, since
it has no reset, and the chain stitcher puts the receive domain first, so
chain 0 starts on ``u_capture.sample_data``. Functional mode timed
``scan_in[0]`` into it against clk_core with no common period (-1,689 ps
on run 55). That crossing is now bounded to one clk_rx period with no hold
check; sign-off's constrained check refuses a false path there (run 56).
The shift-mode constraints cut the new synchronizer's first stage, which a
register (``rx_up``) now feeds, with the others; ``make shift-proofs``
covers it.

2. Unit benches
===============

The two benches were written from the fault descriptions and the
interface document by an engineer who had not written the fix, and were
run on the RTL before it (commit ``9256e98``) and after it.

==============================  =====================================  ===========================
Bench                           Before the fix                         After the fix
==============================  =====================================  ===========================
``pwe_ho_valid_reset_tb``       112 of 196 pulses (50 ps to 3 ns, 14   0 of 196
                                phases) with ``ho_valid`` high while
                                the clk_dmd logic was in reset
``pwe_rx_reset_crossing_tb``    sample register changed within 60 ps   0 of 151 steps; 18
                                of a take edge at 6 of 151 steps       ``RX_RESET`` alone, 133
                                (falls 1,730 to 1,830 ps after the     ``CAPTURED`` alone
                                last word's clk_rx edge)
==============================  =====================================  ===========================

The first bench forces the output register's flag and clears it 779 ps
after the synchronizer's clear, which stands for the reset tree. The
second sweeps the fall of ``rst_rx_n`` in 20 ps steps from the last word's
clk_rx edge and checks the register's stability in a 60 ps window around
each take edge, and one outcome for each step. In zero-delay RTL the
outcome check passes before the fix as well (89 ``RX_RESET``, 62
``CAPTURED``), because every reader sees the same value; only the window
check shows the fault. The capture unit's older bench now takes the
receive reset through its synchronizer, as the top does.

3. Layout runs
==============

Each run is a full layout from synthesis in a build folder of its own,
with eight threads.

====  ==========================================================  ==============================================
Run   Change                                                      Result
====  ==========================================================  ==============================================
55    RTL fixes, check derate; memory clock buffers that crowd    ``scan_in[0]`` into the receive domain timed
      one net on a trunk buffer; clk_cfg aimed 8 ps ahead         against clk_core: -1,689 ps; ring registers
                                                                  6 ps after replay (18 ps on run 53); two ring
                                                                  memories 35 ps late behind 200 um of wire
56    scan input into the receive domain bounded to one clk_core  -60 ps through the shift-mode hold cell; the
      period; trunk buffers' memory buffers halfway to their      false path tried next fails sign-off's
      memories                                                    constrained check; SS skew 67.5 ps, memory lead
                                                                  31.2 ps
57    scan input path left out; memory lead aimed at 4 ps within  stopped at the repair rounds, since sign-off
      10 ps                                                       needs a bound on that crossing
58    that crossing bounded to one clk_rx period                  every clock plan figure met; sign-off (section 5)
59    as 58, with only memory buffers whose wire is over 80 um    SS skew 73.4 ps (a ring memory 52.7 ps late);
      moved halfway (not kept)                                    not kept
====  ==========================================================  ==============================================

4. Clock tree
=============

The clk_core figures of the project's clock report (``make clock-report``,
extracted wires) are given below for each run that reached it. Skew and
lead take in every flip-flop and memory clock pin, and lead is the
flip-flops' mean less the earliest memory clock pin.

=========  ===================  ==================  ==================  ===========================
Run        Skew SS/TT/FF (ps)   Insertion SS (ps)   Memory lead SS      clk_cfg mean after clk_core
=========  ===================  ==================  ==================  ===========================
53         62.9 / 61.9 / 65.2   363.9               17.2                8.7
55         61.4 / 51.7 / 47.6   337.5               21.1                -1.5
56         67.5 / 49.8 / 43.1   325.6               31.2                -1.0
58         47.0 / 45.9 / 48.3   338.9               23.2                0.5
59         73.4 / 69.7 / 74.4   367.9               20.8                0.3
limit      60                   380                 25                  5
=========  ===================  ==================  ==================  ===========================

The trunk takes the ring memories' buffers off the ring branch's first
net, which carried 18 of them over 83 um on run 53 and made the ring
registers 18 ps late at SS and 42 ps at FF. On run 58 the ring registers'
mean is 3.9 ps before the replay registers' at SS. The halfway move and
the lead window are tuned on estimated wires, and routed leads came out
up to 15 ps above the estimate, so runs with another placement (56, 59)
missed the skew and lead targets with the same scripts. Run 58 meets them,
but the margin of the memory lead is 1.8 ps and a later placement can miss
it again.

5. Sign-off of run 58
=====================

``signoff run --record`` on run 58's working build (commit ``9ec11f1``)
gave SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable (the record was written). Its
main figures are below; the worst path of each mode and corner is in
``runs/2026-12-25-signoff-excerpts.rst``.

=====================================  ===========================  ===========================
Figure                                 Run 53                       Run 58
=====================================  ===========================  ===========================
Verdict                                FAIL (clocks)                PASS
Setup at SS, functional                +3.1 ps                      +2.5 ps
Hold at FF, functional                 +5.8 ps                      +7.2 ps
Hold at SS / TT / FF, shift            +29.8 / +21.2 / +12.0 ps     +29.9 / +17.6 / +10.6 ps
Worst port register from clk_core's    41.1 ps at FF                10.7 ps at SS
mean (bound 35.5 ps)
Workload power at TT                   94.21 mW                     93.93 mW
Static drop                            1.67%                        1.67% VDD, 1.64% VSS
Mutants caught, all / control          93.3% / 90.0%                93.3% / 90.0%
Exceptions, excepted endpoints         19, 9,049                    21, 9,060
=====================================  ===========================  ===========================

The two new exceptions are the bound of ``scan_in[0]`` into the receive
domain and its hold exclusion. The shift-mode cut of the running flag's
synchronizer joins an existing exception.
The flow's final report read setup at SS +3.0 ps and hold at FF +7.2 ps.

6. Own checks
=============

The own checks, the skewed reset run and both equivalence proofs ran on
run 58's build with ``make -k own-checks reset-skew equivalence``, given
the routed databases as built (make's ``-o``). A first call rebuilt
synthesis and the floorplan in that build, because a tool file had
changed meanwhile, and was stopped before it reached placement; the
routed databases, DEF and GDS that sign-off read were not touched, and
synthesis of the same sources gives the same netlist. Every check passed.

=====================================  =============================================================
Check                                  Result
=====================================  =============================================================
Four-state reset check                 0 unknown of 2,904 samples, RTL and synthesized netlist
Scan shift                             12 chains of 1,154 to 1,155 flip-flops, three patterns
Shift-mode proofs                      both proved (76 memory enables; 56,059 pins independent)
Clock report                           met (section 4)
Cell shares                            SLVT 3.85%, hold buffers 0.66% (1,309 cells, 90.4 um2)
Idle power at TT                       capture 1.01 mW in cells, 6.00 mW with memories
Skewed reset run                       pass
Equivalence                            RTL to synthesis and synthesis to routed, both equivalent
=====================================  =============================================================

Capture power in standard cells fell from 1.27 mW (run 53) to 1.01 mW,
within the 1.24 mW goal. The power breakdown was written but not read
class by class against 1.2's.

7. Timed netlist runs
=====================

The runner (``tools/sdf_sim.sh``, ``make sdf-sim``) was changed in three
ways and tried on run 53's layout before it ran on run 58's.

* Excuses. The runner traces in the routed netlist the flip-flops that
  each reset clears (``reset_flops.txt``). A miss within 2 ns of a reset
  port's fall is excused only on the flip-flops that this reset clears at
  once. The core reset's window, 8 to 12 clk_core cycles after
  ``rst_core_n`` falls, covers the 1,159 flip-flops that it clears and
  the 10,520 clk_core flip-flops and memories that take data from them
  through logic alone, and no clk_cfg, clk_dmd or clk_rx flip-flop. The
  hand-off read side's window follows ``rst_core_n`` alone. Each excused
  miss is listed with its reason (``layout_RUN_excused.txt``). On run 53's
  layout at SS, the 65 misses of ``resets`` that the three registers named
  before (``ring_rd_slot``, ``rd_data``, ``sine``) did not cover were all
  such followers, at edge 10 after the fall.
* Clock. The runs use clk_core's period, 709.22 ps, in 10 fs steps (at
  1 ps the half period rounds up to 355 ps). The testbench samples the
  clk_cfg outputs half a clk_core period after its edge and has no option
  to move that, so the runner advances the netlist's clk_core, through
  the layout wrapper's own arrival setting, by 1.5 periods less 780 ps.
  The testbench then samples the AXI4-Lite outputs at their budget point,
  638.44 ps after the clk_cfg registers' clock, and its AXI4-Lite inputs
  arrive 384 ps after that clock. ``cfg_phase``, sampled past its own
  budget point there, and every other clk_cfg output are timed against
  their budget points by ``scripts/port_budget.sv``. The RTL runs under
  the same wrapper with the same advance. The isolation's six-cycle lead
  over the core reset is therefore 4.26 ns, as on silicon.
* Clear arcs. The timer leaves the flip-flops' set and reset arcs out
  (``DFFASRHQNx1``: QN from RESETN and SETN), and the SDF writer gave all
  28,710 of them 0. The writer now fills them in
  (``-compute_unused_arcs``, which changes no other value of the file),
  and the runner fails a file in which any of them is 0. ``ho_valid``'s
  register now clears 103.8 to 128.8 ps after its RESETN at SS.

Each was seen to fail on a bad input. A checks file with 11 misses in
the old windows passed the old runner and fails the new one with 6
(``u_regs.nco_inc_q[3]`` and ``u_handoff.ho_data[5]`` in the core
window, ``u_regs.axi_rdata[4]`` 1 ns after ``rst_core_n`` falls, the read
side and a sample register after ``rst_dmd_n`` falls, and
``u_sequencer.state[0]`` after ``rst_cfg_n`` falls). The old SDF fails
for its 28,710 zero arcs. With 250 ps more on the ``cfg_phase`` output
buffer the testbench passed ``axi`` and ``port_budget.sv`` failed it. On
run 53's layout all five runs and the reset-crossing case passed at SS
and FF with traces equal to the RTL's.

The ``ho_`` outputs are sampled by the link model at the falling clk_dmd
edge, 508.6 ps after the rising one, which is earlier than their budget
point, so ``port_budget.sv`` leaves them to the testbench.

On run 58's layout (``make sdf-sim`` and ``make sdf-sim-reset-crossing``
with the runner of commit ``9b6eecc``, run at 709.22 ps) every run passed
at FF. At SS every run matched the RTL's trace and passed the testbench,
but the enabled ring memory checks, which the runner did not yet judge by
the reset reasons, failed 11 times at 8.6 ns, while all four resets are
low at power-on, and 4 more in ``resets`` on ``u_ring.g_macro[2]``, 6.63
ns (9.35 clk_core cycles) after ``rst_core_n`` fell, where the core reset
clears the registers that drive the memories' enables and address. The
runner now judges those checks by the same two reasons as the flip-flops
(commit ``06e5e87``), and the same logs, judged again without
simulating (``--analyze``), pass. A copy of the ``axi`` log with one more
ring memory miss at 50 us fails.

============================  ==========================  ==========================
Run                           SS late                     FF early
============================  ==========================  ==========================
``axi``                       pass                        pass
``resets``                    pass, 5,117 s               pass, 4,698 s
``power_on``                  pass                        pass
``errors``                    pass                        pass
``long_prefix``               pass                        pass
``resets``, core reset 14     pass, 5,229 s               not run
cycles later
Latest ``cfg_phase`` /        203.3 / 268.7 / 229.7 ps    87.9 / 110.0 / 90.2 ps
AXI4-Lite / ``cfg_irq``       (425.5 / 638.4 / 851.1)     
change (limit)
============================  ==========================  ==========================

The timed scan shift (``make scan-sim-timed``) passed at SS. At FF every
chain shifted its three patterns correctly, and the runner failed it on
1,556,601 setup and hold misses, all at the pins of ten ring memories
(1,541,347 hold, 15,254 setup, short by up to 25 ps). Shift mode leaves
the memories' address and data pins untimed, because the wrappers hold
every enable low while ``scan_mode`` is high (``make shift-proofs``), and
the kit's memory models check those pins on every edge whatever the
enables. The runner has no enabled checks for shift mode, so the run
stays a listed miss.

8. Not run
==========

No release run from a clean checkout was made, and no tag. The views of
run 58 were written, and their read-back fails one check (the shift-mode
hold of ``scan_out`` at SS is written 51.38 ps below the block's own, 0.28
ps beyond the 51.1 ps credit of ``scripts/check_views.py``). The spare-eco
trial, ``reset_isolation`` and the power breakdown against release 1.2 by
class were not run on run 58. A CI dry run on a clean clone of commit
``9b6eecc`` passed its eight steps.
