.. ===========================================================================
.. 2026-12-23-reset-gate-repair.rst : the timed runs of 1.2 closed
.. ===========================================================================

=========================================================================
Release 1.2: the demodulator reset gate and the repair on extracted wires
=========================================================================

1. Why
======

``make sdf-sim`` on run 39, the layout of release run 40, passed at FF but
failed at SS (run record "Release 1.2: standby power recovery", section
5): ``resets`` failed on the link with ``ho_valid`` high while
``rst_dmd_n`` was low, and every run counted two or more timing-check
misses off the synchronizers. This record gives the causes, the changes
and the layout runs 41 to 43 that followed. The machine of runs 39 and 40
was replaced, so run 39 was built again from ``c9294f9`` with an empty
build folder first; it gave the same DEF (md5 ``791f030e``).

2. Causes
=========

2.1 ``ho_valid`` after a demodulator reset
------------------------------------------

The link model samples ``ho_valid`` at the falling clk_dmd edge, and the
bench drops ``rst_dmd_n`` 0.2 ns after a rising edge, so ``ho_valid`` has
309 ps to fall. In 1.2 it fell through the reset synchronizer's
asynchronous clear, the clk_dmd reset tree and the output register's own
clear. Timing leaves clear arcs out, so no check bounded that path. Timed
with the clear arcs switched on, at SS on run 39's routed database before
threshold recovery, it took 779 ps (excerpt; the probe script was not
committed)::

    rst_dmd_n (in)                                            1.7
    4 buffers to the synchronizer                            181.4
    u_clkctl.u_rst_dmd.release_stage2/QN (clear arc)         287.4
    buffer, AND2, reset tree (BUFx4, INVx8, fanout 23)       498.0
    u_handoff.ho_valid/QN (clear arc)                        645.6
    INVx1, output buffer                                     779.0 v ho_valid (out)
    required (709.2 bound, 400.0 output budget)              309.2
    slack                                                   -469.8

The SDF writer gives clear arcs 0 ps, so the timed run saw only the
buffers and wires of this path, still more than 309 ps.

2.2 Misses at power-on
----------------------

The two misses that every SS run counted off the synchronizers were
those of ``axi`` at 12,496 and 12,493 ps: setup of
``g_lane[0].u_lane.u_fft.u_stage0.g_line2_rf.u_line2.write_ptr[6]`` and
of a register file of that delay line. A monitor of the flip-flop's pins
in a rerun of ``axi`` (throwaway, not committed) showed every reset port
low from 0.7 ns to 15.7 ns, the clocks starting at 11.5 ns, the flip-flop's
set pin low from 11,912 ps, and its D going from X to 1 at 12,496 ps,
8 ps before its clock edge, while the set pin held it. The register
file's inputs came out of X on the same edge. Nothing is sampled while
every domain is held in reset, so these are no timing faults.

3. Changes
==========

- RTL: ``ho_valid`` is the output register's flag gated by ``rst_dmd_n``
  itself (specification, section 7.4), and the constraints bound the path
  from ``rst_dmd_n`` to ``ho_valid`` to 300 ps from port to port in both
  modes.
- Timed runs: ``scripts/reset_levels.sv`` prints the four reset ports'
  levels beside the netlist run, and the runner leaves out misses while
  all four are low. A copy of run 39's SS SDF with a 900 ps setup limit on
  ``u_clkctl.phase_flag`` failed ``axi`` with 11,084 misses, and the
  unaltered SDF passed it with the two power-on misses left out.
- Routed repair: each round reads its extraction back from a SPEF file,
  for each corner loaded, and the timing rounds load one corner: shift
  hold at SS and then at FF, functional hold at FF, setup at SS with a
  15 ps margin, then slew and capacitance at both corners. The layout tool
  gives a timer no wires from an extraction until they are read back; the
  rounds had repaired with the router's estimates and reported figures
  timed without wires.
- Threshold recovery: a mend step first moves the combinational cells of
  every path under the 15 ps margin at SS to the next lower flavour of the
  same footprint; recovery keeps cells whose output the case analysis
  holds constant, undoes a swap that takes a pin of its nets over 288 ps
  of slew, and its check fails a fall past the margin only where the
  slack ends under the margin. On altered tables (SS setup from 40 to
  4 ps) the check failed.

4. Layout runs
==============

Sign-off figures are from ``signoff run --only slack,electrical`` for runs
41 to 43 and 45, and from the whole sign-off for run 46. Run 44 was
stopped once its timing showed the path below.

=====  ==========================================  ==========  ==========  ==========================================
Run    Change                                      Setup SS    Hold        Electrical, timed runs
                                                   (ps)        (ps)
=====  ==========================================  ==========  ==========  ==========================================
41a    gate on ``ho_valid``, flow of run 39        n/a         n/a         stopped by recovery's check: setup at TT
                                                                           fell 15.22 ps to 103.95 ps
41     repair rounds of one corner, setup          +5.05       -4.11       10 pins over 320 ps at SS
       margin 15, recovery's check as above                    (shift SS)
42     extraction read back in the repair          +5.05       +9.00       24 pins over 320 ps at SS
       rounds, mend step
43     recovery keeps constant nets, undoes        +5.05       +9.00       pass; ``power_on`` fails at SS
       swaps over 288 ps of slew
44     delay buffers on the scan_in branches,      n/a         n/a         stopped: ``rx_valid`` 607 ps from the port
       repair rounds that meet their margin                                to its sample registers at SS
       edit nothing
45     sample inputs bounded to 600 ps over        n/a         n/a         sign-off's crossing check fails: it takes
       their input delay, in the functional                                the bounded inputs for asynchronous ones
       constraints                                                         (259 unlisted crossings)
46     the same bound as a margin of the           +2.6        +4.9        pass; same DEF as run 45
       layout stages alone                                     (func FF)
=====  ==========================================  ==========  ==========  ==========================================

In run 41 the shift hold miss was ``u_clkctl.core_ready`` into
``u_handoff.u_core_ready_sync.sync_stage1`` at SS: the repair round had
read 7.3 ps there, timed without wires, and added no cell. In run 42 the
round read -1.9 ps on extracted wires and added ten buffers (27.2 ps
after). The slew misses of runs 41 and 42 were on nets whose drivers
recovery had moved from SLVT to RVT: in run 42 an inverter of the
``scan_en`` tree, which the functional case analysis holds constant, so
that the layout tool gave it no slew, and a logic net at 327 ps. Run 43
kept 834 cells on constant nets out of recovery and undid 14 swaps for
slew. The mend step changed 3 cells in a trial on run 41's database
(setup at SS from 8.99 to 19.62 ps before recovery) and none in runs 43
to 45.

In run 43, ``make sdf-sim`` at SS failed ``power_on``: its ``combs``
occasion runs clk_rx at 1.2 ns with the samples changing half a period
before each edge, and ``rx_data[104]`` reached its sample register 659 ps
after the port at SS, so the register took one bit a cycle late
(1,718 hold misses there) and 611 words of the channel estimate and the
frequency result differed in their last bits. The path carried eight
hold buffers behind the flip-flop's scan mux: chain 0 starts at that
flip-flop, and the shift-mode hold from ``scan_in[0]`` into the late
shift-mode clk_rx tree had been repaired on its D net, which the
functional data shares. A first change tried for this, one arrival for
the functional inputs in shift mode, left the tree stage's database as it
was and was withdrawn. Run 44 puts delay buffers on each scan_in port's
own branch, ahead of the mux, before the tree stage's hold repair (15 in
all: four on ``scan_in[0]``, one on each other port), and its repair
rounds on the routed database skip the repair when the extracted slack
already meets the margin; in run 44's first pass the fast-corner shift round had added 182
buffers with 9.1 ps of extracted slack against a 5 ps margin.

In run 44 the D net of that flip-flop kept one hold buffer of the tree
stage (82 ps at SS), and its timing at SS, with extracted wires, gave
``rx_valid`` 607 ps from the port to the sample registers through its
enable tree, which nothing bounded within the 16.3 ns budget and which the
same occasion would miss. Run 45 bounded the sample inputs to 600 ps over
their input delay, counted from the mean clock arrival, in the functional
constraints. Synthesis, which leaves the enable tree's buffers to layout,
estimated that tree at over a nanosecond, took the clock as out of reach
and gave 73,080 cells where it gives 78,138 without the bound, so it reads
the constraints without it. Sign-off's crossing check then took the
bounded inputs for asynchronous ones. In run 46 the bound is a margin of
the layout stages alone (``constraints/layout_margin.sdc``), and sign-off
times the interface's budget. Run 46 wrote the same DEF as run 45
(md5 ``b2a2423d``), so the timed runs of run 45 stand for it. At SS the
worst sample input reaches its register about 400 ps after the port.

The gate's path in run 46, from ``rst_dmd_n`` through its input buffer,
an AND2 and the output buffer, takes 125.0 ps at SS against the 300 ps
bound.

5. Sign-off of run 46
=====================

``make signoff`` with ``--record`` in the working tree gave SIGNOFF PASS,
27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and
record not applicable there). Excerpt of its figures:

=====================================  ================
Figure                                 Run 46
=====================================  ================
Setup, functional, SS                  +2.6 ps
Hold, functional, SS / TT / FF         +17.0 / +8.9 / +4.9 ps
Setup, shift, SS                       +176.2 ps
Hold, shift, SS / TT / FF              +17.0 / +8.9 / +4.9 ps
Workload power at TT                   93.73 mW
Static drop                            1.67%
Synthesized / placed cells             78,100 / 91,067
Coverage, lines / branches             98.7% / 98.8%
Mutants, all / control                 96.7% / 90.0%
DRC, router markers                    0, 0
=====================================  ================

The project's own clock report failed on run 46 with four limits missed:
clk_core insertion 387.8 ps at SS (limit 380), clk_core skew 71.9 ps at
SS and 62.0 ps at TT (limit 60), and the clk_cfg flip-flop mean 9.6 ps
after clk_core's at SS (limit 5). The latest clk_core sink is a ring
memory's clock pin, 49.8 ps after the flip-flops' mean at SS. The tree
stage had already estimated memory leads of -18.3 to 14.2 ps against its
aim of 8 ps within 15, so the miss starts in the tree stage, on this
placement. Run 39 met all four (358.3 ps, 53.6 ps, 4.5 ps). Not fixed in
this record.

6. Timed netlist runs of run 45
===============================

``make sdf-sim`` on run 45 (same DEF as run 46), judged with the reset
windows above (the SS logs judged again with ``--analyze`` after the core
reset window was added):

::

    SS, late delays
    run            rtl        layout        rtl s layout s  violations  off synch.  trace
    axi            BENCH PASS BENCH PASS        1        5           7           0  same
    resets         BENCH PASS BENCH PASS        4     4250         383           0  same
    power_on       BENCH PASS BENCH PASS        1      805       31704           0  same
    errors         BENCH PASS BENCH PASS        2      849          61           0  same
    long_prefix    BENCH PASS BENCH PASS        1     1355         107           0  same
    SDF SIM PASS

    FF, early delays
    axi, resets, power_on, errors, long_prefix: BENCH PASS on both, traces same, 0 off synch.
    SDF SIM PASS

Before the core reset window, ``resets`` at SS counted 13 misses off the
synchronizers, all about 9.8 clk_core cycles after ``rst_core_n`` fell,
where the core reset acts: setup and hold of
``u_sequencer.ring_rd_slot`` flip-flops, which the reset clears at that
edge, and setup of ``u_ring.rd_data`` and ``u_rotator.sine[10]``
flip-flops behind them, which have no reset; the run's traces stayed
equal to the RTL's.

The reset-crossing case (``make sdf-sim-reset-crossing``, ``resets`` with
the first core reset 14 clk_core cycles later) passed at SS (4,461 s) and
at FF (4,059 s): BENCH PASS on both sides, traces equal, no miss off the
synchronizers and reset windows. Both runs started before the core reset
window was added to the runner, and their logs were judged again with
``--analyze``. ``make scan-sim-timed`` passed at SS and FF: twelve chains,
three patterns each, no mismatch and no timing-check miss.
``reset_isolation`` was not run on the netlist: at SS and FF it needs
about two hours of simulation, which did not fit before this record.

7. Release run 47
=================

``make signoff`` from a clean checkout of commit ``f7d3ab8`` with an
empty build folder gave SIGNOFF PASS with 29 checks passed, lock and
record among them (frozen, antenna, rebuilt, levels and faults not
applicable), and the same final DEF as runs 45 and 46. Its own checks
failed on the clock report, with the four misses of section 5, so
``make signoff`` exits 1 and main is not released; the scan shift, cell
shares (SLVT 5.33%, hold buffers 0.69% of cell area), the four-state reset
check, idle power (capture: 0.99 mW of standard cells and 5.97 mW with the
memories, against 1.24 and 6.35 mW; 1.74% of replay) and the power
breakdown passed, and so did the skewed reset run and both equivalence
proofs (RTL to synthesis, synthesis to the routed netlist).

A CI dry run of ``.ci/run`` on a clean clone of ``f7d3ab8`` with an empty
HOME passed all eight steps.

8. Not done
===========

- The clock report's four misses on this placement (section 5).
- ``reset_isolation`` on the netlist (section 6).
- The integration notes, views and picture stay those of release 1.2
  (run 39), since main is not released.
