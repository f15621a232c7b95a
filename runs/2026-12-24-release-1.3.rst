.. ===========================================================================
.. 2026-12-24-release-1.3.rst : memories held in shift mode and spare cells
.. ===========================================================================

==============================================================
Release 1.3: memories held in shift mode and spare cells
==============================================================

1. Changes
==========

Release 1.3 is a new full layout of the 1.2 RTL with two changes. The
memory wrappers hold the chip, read and write enables of all 38 memories
low while ``scan_mode`` is high, and the layout carries 72 groups of
spare cells for metal-only changes. The shift-mode constraints then leave
out the paths into the memories' address and data pins (3,934 pins) and
into the six synchronizers' first stages that a register feeds (13 pins).
``make shift-proofs`` proves on the routed netlist that no memory enable
can be high while ``scan_mode`` is, and that in shift mode no scan input,
scan enable, clock, asynchronous pin or output depends on a synchronizer
stage. On release 1.2's routed netlist the first proof fails (73 of 76
enable pins can be high), and the second fails on three edited copies of
it. The delay chain of a shift clock branch now grows only while each
buffer lowers the total shift-mode hold miss.

Three flow changes came with it. The repair rounds, the threshold recovery,
the final report and the views time wires that OpenROAD extracts from the
DEF, as sign-off does (section 3). The ring and replay branches are
balanced with an RVT ``BUFx8``, since a ``BUFx12f`` SLVT behind the gate
moved nothing on run 52's tree. Registers on port paths more than 15 ps
ahead of their domain's mean clock arrival get clock delay buffers, after
run 51's sign-off found ``u_clkctl.phase_flag`` 38.4 ps ahead at SS.

The runs are listed below. Runs 52 and 53 ran in one build folder. Run 52
was started twice by mistake in that folder, and its repair stage was run
again alone after the two had raced.

====  =================================================================================
Run   Content
====  =================================================================================
51    memories held in shift mode, no spares: sign-off timing group, port skew of
      ``phase_flag`` at SS over its bound
52    spares, extraction as sign-off's: shift hold at FF -2.4 ps, ring registers
      57.4 ps after the replay registers, port skew of ``u_ring.rd_data[53]``
53    branch buffer ``BUFx8`` RVT, shift hold at FF repaired last: whole sign-off with
      ``--record``, own checks
====  =================================================================================

2. Shift-mode clocking
======================

The shift-mode delay chains and medians at SS on the placed tree with
estimated wires are given below, from the tree stage's log.

==========  ===============  ================  ===============  ================
Tree        Buffers, run 50  Median, run 50    Buffers, run 53  Median, run 53
==========  ===============  ================  ===============  ================
clk_core    0                830 ps            0                550 ps
clk_rx      21               1,077 ps          0                466 ps
clk_dmd     10               883 ps            4                477 ps
==========  ===============  ================  ===============  ================

The clk_rx chain is gone. The clk_dmd chain serves the hand-off outputs,
which shift mode times on clk_scan from the mean arrival of its registers.
Without it, 74 of them missed hold by up to 19.3 ps on run 51's placed
tree. The hold buffers and shift hold of run 53 are given below, beside
run 50's.

======================================  ==============  ==============
Figure                                  Run 50 (1.2)    Run 53
======================================  ==============  ==============
Shift hold at SS, sign-off              +26.5 ps        +29.8 ps
Shift hold at TT, sign-off              +16.6 ps        +21.2 ps
Shift hold at FF, sign-off              +9.8 ps         +12.0 ps
Hold buffers after the tree, shift      not recorded    140
Hold buffers, share of cell area        0.62%           0.75%
Hold buffers, cells                     1,214           1,456
======================================  ==============  ==============

The hold buffers rose because the rounds now time sign-off's wires. Their
share stays far under the 7% limit.

3. Timing correlation with sign-off
===================================

3.1 Cause
---------

The final report of run 48 read setup at SS as 15.0 ps where sign-off read
1.6 ps. Release run 50, on the same layout, read 15.0 ps against 1.613 ps,
and hold at FF 8.2 ps against 7.73 ps. Run 50's final database was timed
again one corner a session, first on the layout tool's own extraction and
then on sign-off's SPEF files, with the same libraries and constraints.
Sign-off's wires took the worst setup at SS from 15.00 to 1.41 ps, so the
extraction accounts for 13.6 ps of the gap. The timers differ by 0.2 ps on
the same wires. The layout margins, sign-off's copies of the sequential
libraries, the derates, the uncertainty and the propagated clocks each moved
nothing. Both timers remove the common path pessimism, 39.1 ps and 39.5 ps on
the worst path.

The two extractions load long wires differently. The layout tool cuts every
wire into resistors of 76 ohms or less and spreads the coupling along them.
Sign-off's extraction keeps a straight wire as one resistor, with 15,229
resistors over 200 ohms in run 50, and puts its load at the ends. On the
memory read path to ``u_ring.rd_data[61]``, sign-off's worst, one net of
1,333 ohms and 23 fF carries 21 fF behind a single 1,156 ohm resistor. Its
Elmore delay is 26.4 ps there against 14.8 ps in the layout tool's file, and
the stage is 12.4 ps slower. Short nets go the other way, with 7.5% more total
capacitance in the layout tool's file, and FF setup read 8 ps lower on its
wires than on sign-off's. A margin cannot stand in for the common
extraction.

Hold at FF was already within 0.5 ps of sign-off. Part of the difference came
from the order of reading. The repair rounds and the recovery read the
constraints before the timer had wires, so the port budgets took other
reference registers, which cost 0.5 ps of hold at FF.

3.2 Change
----------

The repair rounds, the threshold recovery and the final report now time wires
that OpenROAD extracts from the DEF with the platform's rules and via
resistances (``flow/extract_rc.tcl``), as the stock final report and sign-off
do. Each timing session reads the wires before the constraints. The final
report times each corner in a session of its own with the layout's
constraints. The recovery's setup margin falls from 15 to 3 ps and the
rounds' setup margin from 15 to 5 ps, since the timers now differ by 0.2 ps.
One extraction takes 39 seconds and 0.6 GB. A full run makes 14 of them,
about ten minutes more.

The final report of run 50's database with the change reads as follows.

.. code-block:: text

   setup_slack_slow_ps         1.4
   hold_slack_slow_ps         26.6
   setup_tns_ps                0.0
   setup_slack_fast_ps       157.8
   hold_slack_fast_ps          7.7

3.3 Results
-----------

The following table gives the flow's figures on run 50's database before and
after the change, beside sign-off's of run 50. The extracted file of the
changed flow equals sign-off's SS file but for its date line.

===========================================  ===========  ==========  ========
Figure (ps)                                  Before       After       Sign-off
===========================================  ===========  ==========  ========
Final report, setup at SS                    15.0         1.4         1.61
Final report, hold at FF                     8.2          7.7         7.73
Recovery, functional setup at SS             15.00        1.41        1.61
Recovery, functional hold at FF              7.61         7.69        7.73
Recovery, shift setup at SS                  187.99       188.73      188.74
Recovery, shift hold at FF                   9.95         9.77        9.79
Hold round at FF, before its edits           7.6          7.7         7.73
===========================================  ===========  ==========  ========

The setup round at SS read 1.4 ps before its edits on the same database and
9.0 ps after, with one cell resized and two nets routed again.


On run 53, with the change, the final report read setup at SS as +3.0 ps
and hold at FF as +5.7 ps, and sign-off read +3.1 ps and +5.8 ps. The
route checks of CI still extracted with the layout tool and timed both
corners in one session, and read setup at SS as -16.9 ps on a clean
checkout's copy of run 53, which failed CI's flow step. They now read the
same extraction as the rest of the flow and give +3.0 ps at SS and
+4.7 ps of hold at FF on run 53.

4. Spare groups
===============

``flow/spares.tcl`` added 72 groups of 16 cells to run 53's placed
database, 132.3 um2 or 1.00% of the standard-cell area, with every row
site within 27.98 um of a group's centre (bound 30 um). No spare moved in
the detailed placement that followed. The structure check passed with no
entry for the spares, and equivalence proved the routed netlist with them
in (216 spare flip-flops left without partner on the routed side).

A metal-only change was tried on a copy of run 52's final database
(``make spare-eco``). A spare flip-flop on the nearest leaf of the clk_cfg
tree and a spare inverter put one clk_cfg cycle into the interrupt
register's next state. Five nets were routed again, and no cell was
added, moved or resized. Sign-off's frozen check passed with the base
layers, ports, pins, outline and every layer from V6 up held, and the
routing and LVS checks passed. The new paths met setup and hold at SS and
FF, with hold into the interrupt register at +12.0 ps at FF. The trial
proved that the groups can be wired in with metal alone and pass those
checks. It did not prove the function, which was not simulated, and the
interrupt register sits behind the event clock gate, whose enable does
not see the delayed value. Its DRC check had not ended when this record
was written, and the trial was not repeated on run 53.

5. The reset_isolation trace at SS
==================================

The trace difference of ``reset_isolation`` on run 48's netlist at SS is
the one-cycle freedom of the hand-off's write pointer synchronizer, from
clk_core into clk_dmd, at the last word of the third message. It is not
a timing fault. The end crossing back into clk_core, which run record
"Release 1.2: the memory clock gates beside their memories" (section 6)
named as the likely cause, takes the same number of clk_core edges on
the netlist as on the RTL in that message.

``DONE`` is set through this chain. The core writes the message's last
word and advances ``write_gray``. Two clk_dmd flip-flops of
``u_write_sync`` take the pointer, and the output register presents the
word. The link takes it, and ``last_taken`` is set on that clk_dmd edge.
Two clk_core flip-flops of ``u_status_sync`` take ``last_taken``, and
``ev_done`` follows on the next clk_core edge. ``EVENT`` takes the event
on the next rising clk_cfg edge, and a read shows it from the clk_cfg edge
after that.

The testbench waits until the link has counted the message and then reads
``EVENT``. That read comes on the same clk_cfg edge (trace edge 155,557,
311,227.5 ns) on both sides. The number 155,557 in the record is the
trace's clk_cfg edge count, not a time in ns.

5.1 Runs
--------

The runner took an opt-in probe module for these runs
(``tools/sdf_sim.sh --probe``, commit 2ddd148). The probe dumped the stages of both
synchronizers, ``write_gray``, ``last_taken``, ``ev_done``, ``EVENT`` bit
0 and the read data register at the flip-flops' pins, with the leaf clocks
of those flip-flops. Both sides ran ``reset_isolation`` with seed 1 and a 1
ns clk_core. The netlist is run 48's routed netlist with its SS SDF and
late delays. The RTL is that of release 1.2 (commit 87de8f8). A second
netlist run with the FF SDF and early delays gave the third column below.

Both netlist runs reached the runner's wall limit of 3 hours, at 345 us
(SS) and 348 us (FF) of the 576 us run, after the third message:

::

    SS, late delays     trace lines 4,138, equal line for line to the earlier full SS run of run 48
    FF, early delays    trace lines 4,133, equal line for line to the earlier full FF run of run 48
    messages dumped     1 to 3 on both sides, 1 to 7 on the RTL

5.2 Edge times at the end of the third message
----------------------------------------------

The table below gives the edge times of the third message's end, in ns,
read at the flip-flops' pins. The netlist's times include its clock
arrivals, which the runner aligns to the testbench's edges, here within
14 ps.

=================================================  ============  ============  ============
Event                                              RTL           Run 48, SS    Run 48, FF
=================================================  ============  ============  ============
clk_core edge that writes the last word            311218.500    311218.514    311218.498
``write_gray`` at the first stage's D pin          311218.500    311218.771    311218.612
clk_dmd edge next to that arrival                  311218.679    311218.684    311218.678
clk_dmd edge on which the first stage takes it     311218.679    311219.702    311218.678
clk_dmd edge on which the link takes the word      311221.733    311222.756    311221.732
``last_taken`` at the first stage's D pin          311221.733    311222.967    311221.819
clk_core edge on which the first stage takes it    311222.500    311223.514    311222.498
``ev_done`` set, clk_core edge                     311224.500    311225.514    311224.498
``EVENT.DONE`` set, clk_cfg edge                   311225.500    311227.505    311225.491
Read data edge of the testbench's ``EVENT`` read   311227.500    311227.504    311227.491
``DONE`` in that read                              1             0             1
=================================================  ============  ============  ============

On the RTL the pointer changes 179 ps before the clk_dmd edge and that
edge takes it. At SS the netlist's pointer reaches the first stage 257 ps
after its clk_core edge, 91 ps clock to output and 166 ps of wire and
scan multiplexer. That is 87 ps after the clk_dmd edge, past that
flip-flop's hold limit of 18.9 ps, and 931 ps ahead of the next edge,
which takes it. At FF the pointer arrives 66 ps before the edge, against a
setup limit of 3.0 ps, and is taken on the same edge as on the RTL. From
there the SS netlist runs one clk_dmd cycle behind. The end crossing's
first stage takes ``last_taken`` on the first clk_core edge after the
take on both sides (547 ps after the arrival at SS, 767 ps after it on the RTL), so
``ev_done`` is one clk_core cycle later. The clk_cfg phase makes that a
full clk_cfg cycle for ``EVENT``. ``DONE`` is then set on the edge on which
the testbench's read takes its data, so that read returns 0x2
(``ARM_BUSY``) where the RTL returns 0x3. The next read, four clk_cfg
edges later at 311,235.504 ns, returns 0x3. That extra read moves the
testbench's later accesses by four clk_cfg edges, and its random traffic
takes a different course from there.

The end crossing's own freedom shows in the second message. There
``last_taken`` reaches the first stage 99 ps after a clk_core edge on the
SS netlist (245,202.613 ns) and 103 ps before one on the RTL, so
``ev_done`` is set one clk_core cycle later (245,205.514 against
245,204.500 ns). ``EVENT`` takes both on the same clk_cfg edge
(245,206.5 ns), and the traces stay equal.

5.3 Why it is no fault
----------------------

Every crossing net in the window changes once, with no unknown value.
The earlier full SS run of the same netlist, SDF and stimulus has no
timing-check miss from 311,210 to 311,240 ns and none on ``u_status_sync``
in the whole run. The crossing paths take 257 ps (``write_gray``) and 211
ps (``last_taken``) from clock to D pin, under the 709 ps bound that the
constraints set on the crossings between clk_core and clk_dmd. The same
freedom moves single hand-off words by one clk_dmd edge at both corners.
Up to the end of the third message, 482 of 1,839 words reach the link one
clk_dmd edge after the RTL's at SS and 204 at FF, none by more. Section 6
of the earlier record said that every word before the difference had the
same time on both sides, which the full runs' traces do not bear out.
On the RTL itself the testbench's first ``EVENT`` read after a message
shows ``DONE`` in three of the seven messages and misses it in four, so
the testbench already polls through this latency. The earlier record also
gave the next read as 4 ns later, where it is four clk_cfg edges (8 ns).

5.4 Not done
------------

- The dumped netlist runs stopped at the wall limit, so messages 4 to 7
  were not dumped on the netlist and the killed runs wrote no
  timing-check report. The check figures come from the earlier full runs.
- No run at TT, and no other seed.
- The probe module and the script that read its dumps stay outside the
  repository. The runner's option is committed.
- The runner's trace comparison still differs at SS. The interface
  document now states the latency that a read of ``EVENT`` may show, and
  the testbench (locked) was not changed.


6. Sign-off of run 53
=====================

Run 53 (``signoff run signoff/pwe.toml --record`` in the working build of
commit 5ad0876's flow) gave SIGNOFF FAIL with 27 checks passed and one
failed. The clocks check found ``u_ring.rd_data[53]``, a chain end and so a
port register in functional mode, 41.1 ps after the clk_core mean at FF,
over its bound of 35.5 ps. Slack, DRC, LVS, equivalence, the RTL check,
power and drop passed. The worst paths of each mode and corner are listed
below.

The worst setup and hold paths of each mode and corner are listed below as the sign-off report
gives them (verdict FAIL). An output check times a path that ends at a port.

=====  ======  ============  ==========  ==========================================================  =============================================================
Mode   Corner  Check         Slack (ps)  Start point                                                 End point
=====  ======  ============  ==========  ==========================================================  =============================================================
func   SS      setup         +3.1        ``g_lane[0].u_lane.u_estimator.s6_sss_im[13]$_DFF_P_/QN``   ``g_lane[0].u_lane.u_estimator.s7_product_sum[85]$_DFF_P_/D``
func   SS      hold          +31.1       ``rx_data[54]``                                             ``u_capture.sample_data[54]$_DFFE_PP0P_/D``
func   TT      setup         +90.8       ``u_ring.g_macro[14].u_sram.g_wide.u_macro/rd_out[35]``     ``u_ring.rd_data[35]$_DFFE_PP_/D``
func   TT      hold          +16.4       ``rx_data[54]``                                             ``u_capture.sample_data[54]$_DFFE_PP0P_/D``
func   FF      setup         +127.2      ``u_ring.g_macro[14].u_sram.g_wide.u_macro/rd_out[35]``     ``u_ring.rd_data[35]$_DFFE_PP_/D``
func   FF      hold          +5.8        ``rx_data[54]``                                             ``u_capture.sample_data[54]$_DFFE_PP0P_/D``
shift  SS      output setup  +134.7      ``rst_dmd_n``                                               ``ho_valid``
shift  SS      hold          +29.8       ``u_capture.word_count[3]$_DFFE_PP0P_/QN``                  ``u_sequencer.lane_tag[0]$_DFFE_PP0P_/D``
shift  TT      output setup  +190.7      ``rst_dmd_n``                                               ``ho_valid``
shift  TT      hold          +21.2       ``u_sequencer.cfg[217]$_DFFE_PP0P_/QN``                     ``u_handoff.word_low[49]$_DFFE_PP_/SI``
shift  FF      output setup  +222.0      ``rst_dmd_n``                                               ``ho_valid``
shift  FF      hold          +12.0       ``g_lane[0].u_lane.u_rotator.sample_phase[27]$_DFF_P_/QN``  ``u_capture.word_count[9]$_DFFE_PP0P_/D``
=====  ======  ============  ==========  ==========================================================  =============================================================

The clock report (``make clock-report``) found the clk_core skew over 60 ps
at every corner (62.9, 61.9 and 65.2 ps) and the clk_cfg flip-flop mean
8.7 ps after clk_core's at SS, over 5 ps. The ring branch's registers
arrive 18.1 ps after the replay branch's at SS and 41.6 ps after them at
FF, since its root net carries the 18 memory clock buffers on up to 89 um
of wire, whose delay does not fall with the cells' at FF. The clk_core
insertion at SS is 363.9 ps, 16.1 ps under its limit.

Run 54 fed the ring memories' clock buffers one level lower
(``MEMORY_GATE_LEVELS`` = 1, on the command line, in a build folder of its
own) to take them off the ring branch's root net. Its clock report met the
skew at TT and FF (51.3 and 46.2 ps) and put the ring registers within
9 ps of the replay registers at every corner, but at SS the skew read
64.0 ps and the ring memories' lead 42.5 ps, over its 25 ps, and the
clk_cfg offset 7.7 ps. No sign-off was run on it and the setting was not
kept.

In runs 53 and 54 the tree stage set the clk_cfg gate to an offset within
1 ps on estimated wires, and the routed wires put clk_cfg 8 to 9 ps later.
The first round on the routed database can only change the gate's
flavour, and it was already SLVT, so the offset stayed. The tree stage
should aim several picoseconds early, so that the round on routed wires
has room both ways.

7. Not done or not met
======================

- Run 53 is not signed off: the port skew at FF and the clock report's
  skew and clk_cfg offset miss. No release run was made, no views were
  written and no tag was set.
- ``make idle-power`` on run 53 gave 6.25 mW in DRX capture at TT in all
  (goal 6.35 mW) and 1.27 mW in standard cells, over the 1.24 mW goal
  (1.2: 1.00 mW). The power breakdown by class was not run.
- The mutant check caught 93.3% (1.2: 96.7%). Two mutants survive, a
  channel store bank compare stuck at 1 and a ring gate's test enable
  stuck at 1, which the locked testbench cannot tell.
- ``make sdf-sim``, the reset-crossing case and the timed scan shift were
  not run on 1.3.
