.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

==============================
Embroidery-PWE design review
==============================

1. Scope
========

The architecture plan was read against the requirements by readers who
had no part in it. Each finding gives a failing case, and the plan was
fixed before design work started. A second reading of the plan added the
cases S1 to S5. The tables below give each finding with its severity,
the fix in this design and the test or run that covers it. Bench runs are
named by their plusargs (``test=...``) in ``design.json``.

2. Ordinary operation
=====================

The findings on ordinary operation are listed below.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix                                                             Test or run
====  ===========================================================  ========  ==============================================================  ===================================
R1    Windows spaced by the 1,152-sample job put symbol 3 past     serious   four configured window starts at 1,096-sample spacing; jobs     ``test=long_prefix``, model
      the burst and scaled the frequency step wrongly                        stream 1,152 samples around each; frequency step over            accuracy tests
                                                                             ``W[2] - W[0]``
R2    The symbol-2 product overwrote the symbol-0 product of the   serious   symbol 2 reads the PSS product, accumulates the frequency sum   ``test=workload`` (results against
      same tone                                                              and writes the SSS product into rows 204 to 246                 the model)
R3    QPSK reference applied to every tone of every symbol         serious   reference map per symbol and tone; tones without a reference    ``test=sparse``
                                                                             are neither read nor written
R4    First pass-2 update read an unwritten or pass-1 entry        serious   first reference of a tone in a pass writes without reading      gate simulation from random starts;
                                                                                                                                             second occasion in ``test=workload``
R5    1,516 products do not fit a 200-cycle solver                 minor     solver budget of about 1,100 cycles                             ``FIGURE warmup_ns`` in
                                                                                                                                             ``test=workload``
R6    ``cfg_phase`` ambiguous                                      minor     high in the cycle that ends on a rising clk_cfg edge            the bench's AXI4-Lite master runs
                                                                                                                                             from ``cfg_phase``
R7    A forward-only Gold generator cannot serve bit-reversed      minor     1,224-bit table per symbol filled one round ahead; PSS and      ``test=workload``
      tones                                                                  SSS from m-sequence tables with a modular index
====  ===========================================================  ========  ==============================================================  ===================================

3. Limits, errors and mode changes
==================================

The findings on limits, errors and mode changes are listed below.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix                                                             Test or run
====  ===========================================================  ========  ==============================================================  ===================================
R8    The divider's release was synchronized on clk_cfg, which     serious   divider released by ``rst_cfg_n`` synchronized on the ungated   ``test=power_on``, ``test=resets``
      never starts                                                           clk_core; a second synchronizer on clk_cfg
R9    A timing offset moved a job onto the oldest or newest words  serious   window shift clamped to the span that keeps every job inside    ``test=margins``
                                                                             the burst; ``SATURATED`` flag
R10   A short burst replayed stale words                           serious   word count since arming; ``rx_last`` before word 4,608 sets     ``test=errors``
                                                                             ``EARLY_LAST`` and starts nothing
R11   An arm written during a core reset answered OKAY and was     serious   core reset state synchronized into clk_cfg; ``CTRL`` answers    ``test=resets``
      lost                                                                   SLVERR meanwhile
R12   A reset of one side of the hand-off left a message without   serious   either reset ends the message; presented word held; every       ``test=resets``
      ``ho_last`` or without a header                                        message starts with ``ho_first``; resend after a clk_dmd reset
R13   Clearing the clk_rx toggle looked like a new sample          minor     receive reset synchronized into the core aborts capture with    ``test=resets``
                                                                             ``RX_RESET``
====  ===========================================================  ========  ==============================================================  ===================================

4. Budgets
==========

The findings on budgets are listed below. They are covered by runs of
the flow, recorded in ``runs/``.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix                                                             Test or run
====  ===========================================================  ========  ==============================================================  ===================================
R14   620 ps of logic per stage ignored the scan flop and derate   serious   stages sized to 520 to 550 ps; SLVT planned below 25%           placed slack at the slow corner
R15   The east macros did not fit beside the channel store         serious   register files in two rows of four per lane; the floorplan      floorplan script fit check and
                                                                             script checks every fit from the LEF sizes                      picture
R16   An early macro clock shrinks at FF while the macro hold      serious   every sink within 60 ps; about 25 ps of lead at SS; delay       clock script at every corner; hold
      does not, and breaks the skew window                                   cells on shared trunks                                          at FF
R17   Hold-buffer budget miscounted and without shift paths        serious   3% macro inputs, 2% shift paths, 0.5% clock boundary, 1.5%      hold-buffer share script at every
                                                                             margin                                                          corner
R18   Root mux and gate cost 68 to 91 ps                           minor     80 ps at the root and 300 ps of tree                            clock script
R19   The size ceiling of 160,000 cells exceeds one level's        minor     no change: the ceiling is kept; trial synthesis and ``LANES``   trial synthesis cell count in
      capacity                                                               keep the design inside capacity                                  ``runs/``
====  ===========================================================  ========  ==============================================================  ===================================

5. Second reading
=================

The cases of the second reading are listed below.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix                                                             Test or run
====  ===========================================================  ========  ==============================================================  ===================================
S1    After a core reset in mid-message the demodulator takes the  serious   ``ho_first`` output with the header; a word with ``ho_first``   ``test=resets``
      next header as tone data                                               discards any unfinished message
S2    The timing correction moves the window onto the mean delay,  serious   configured ``GUARD`` subtracted from the measured delay         ``test=two_path``, model accuracy
      so a second path brings in the next symbol                                                                                             tests
S3    A configuration reset during capture makes the replay run    serious   configuration copied into the shadow registers at the arm,      ``test=resets``
      with reset values                                                      with the replay branch clocked for the copy
S4    Tones without a reference in any symbol leave the block      serious   such tones are sent as zero                                     ``test=sparse``
      from stale memory
S5    Asynchronous reset assertion can leave a clk_cfg flip-flop   serious   ``rst_core_n`` and ``rst_cfg_n`` synchronized on clk_core       ``test=reset_isolation``
      metastable or a configuration copy mixed                               before they act; the other domain isolates the crossing
                                                                             from one clk_core cycle before the reset asserts to one
                                                                             cycle after its release (``CTRL`` answers SLVERR, status
                                                                             and results masked, no arm taken); configuration registers
                                                                             reset from the clk_core side; divider stopped through its
                                                                             data input
====  ===========================================================  ========  ==============================================================  ===================================

6. Shift-mode clock structure
=============================

The delay chains of the shift-mode clocks and the balancing of the gated
clk_core branches (specification, sections 7.2 and 7.3) were read by a
reviewer with only the requirements and the specification. The cases
are listed below. Those marked open are not fixed in release 1.0. C13
was found by the clock controller testbench written for C4.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix                                                             Test or run
====  ===========================================================  ========  ==============================================================  ===================================
C1    The chains are sized by hold misses into memory data pins    serious   open: the shift constraints time every path of clk_scan, as     sign-off slack, shift mode at SS,
      and synchronizer first stages, which carry no test data in             sign-off does; gating the memory enables in shift mode and a    TT and FF
      shift mode, and lengthen the clk_rx clock by 420 ps                    written exception on these pins would make the chains
                                                                             unneeded
C2    Shift-mode hold buffers on core-to-synchronizer paths stay   moderate  the routed repair rounds run shift hold first, then             sign-off slack and crossings, func
      in the functional netlist and may eat functional margin                functional hold and setup, each timing the earlier changes      mode
C3    Capture mode and the other two mode-pin combinations are     moderate  specified: only func and shift are supported, and the chains    none (specification section 8)
      undefined, and no stuck-at coverage results                            give chain integrity only
C4    After shift mode the unscanned divider and the phase copy    moderate  specified: all four resets are asserted after shift mode,       ``make unit-tests``, clock controller
      may be out of step                                                     for the minimum pulse, which restarts the divider and the       testbench: 32 shift exits from
                                                                             phase flag together; without them about half of the             scrambled registers, checked against
                                                                             scrambled starts stay out of step                               the release order and cfg_phase rule
C5    The tester's timing at scan_in and scan_out is not bounded   moderate  constrained: scan ports at 40% of the 10 ns period from the     sign-off slack, shift mode
                                                                             mean clk_scan arrival (``constraints/shift.sdc``)
C6    The balancing steps have no stated order, so a chain may     moderate  specified: tree, memory pins, gated branches, setup, hold,      sign-off slack, func mode
      aim at a median that later moves                                       then the chains and shift hold
C7    Equal branch means do not bound skew over every sink         moderate  the clock report checks every register and memory pin of a      ``make clock-report``
                                                                             domain against 60 ps at SS, TT and FF
C8    The chains are sized at one corner on estimated wires        moderate  sizing reads the hold miss of both corners; sign-off checks     sign-off slack, shift mode at SS,
                                                                             shift hold after routing at SS, TT and FF                       TT and FF
C9    Total hold miss favours many small misses over a few large   moderate  open: the rule is kept; the hold buffers that remain stay       ``make cell-shares``
      ones                                                                   under their budget
C10   A mode change with an edge still in a chain can give a       minor     specified: mode pins change with every clock port low for       none
      runt pulse at a root mux                                               at least 1 ns, and clk_scan is held low in func mode
C11   The zero-delay chain simulation does not see chain timing    minor     closed: the shift through the twelve chains is simulated on     ``make scan-sim-timed``: three
                                                                             the routed netlist with SS late and FF early delays, and        patterns, 0 mismatches and 0 check
                                                                             fails on a mismatch, an instance without delays or any          misses at SS and FF, every instance
                                                                             timing-check miss                                               but the tie cells annotated; the
                                                                                                                                             same on 1.1
C12   Shift-mode insertion exceeds the functional insertion        minor     specified: the clock targets hold in functional mode; the       none (specification section 8)
      limits, and unscanned synchronizers have no stated reason              synchronizers carry no test data
C13   With every clock port low, the divider can still hold        minor     open in 1.0: on entry clk_cfg only falls; on exit the four      1.0: seen in the clock controller
      clk_cfg's side of the root mux high, so a change of                    resets follow, as specified. Closed in 1.1 by the clk_cfg       testbench; 1.1: clock controller
      scan_mode moves clk_cfg off the clk_core grid                          gate (section 7)                                                testbench, fails on 1.0
====  ===========================================================  ========  ==============================================================  ===================================

7. Release 1.1 clock source
===========================

The clock gate that replaces the clk_cfg divider in release 1.1
(specification, sections 7.2 and 7.5) was read by a reviewer with only the
requirements, the specification and the ECO's plan. The reviewer worked the
cases through the first version of the change, whose gate was enabled by
the phase flag, and through its routed database, and then through the
final version's RTL. The cases are listed below.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix                                                             Test or run
====  ===========================================================  ========  ==============================================================  ===================================
E1    The phase flag clears asynchronously when ``rst_cfg_n``      serious   fixed: the gate is enabled by the divider's next state; the     ``make unit-tests``, clock
      falls. As the gate's enable it can change inside the                   divider has no reset and stops only through its data input      controller testbench: the enable
      gate latch's window (24 ps an enabled edge at SS) and                                                                                  changes only at a rising clk_core
      shorten a clk_cfg pulse                                                                                                                edge, and 64 configuration resets
                                                                                                                                             near the edges; both fail on the
                                                                                                                                             first version
E2    With that enable clk_cfg stopped at once at a                minor     fixed by the change of E1: clk_cfg stops and restarts on the    the same 64 resets check the edges
      configuration reset, against the interface document's                  edges of the interface document, section 6.2, as in 1.0         of section 6.2
      last rising edge at edge 3 of the fall
E3    After shift mode the unscanned divider, now the gate's       moderate  specified, as C4: the four resets after shift mode restart      clock controller testbench: 32
      enable, and the scanned phase flag may be out of step,                 both together. Taking the flag from the divider's next state    shift exits, in step after the
      so ``cfg_phase`` no longer predicts clk_cfg                            would add a path from the root-clocked divider to a leaf        resets, out of step in some without
                                                                             flip-flop; not done
E4    The first version loaded the phase flag's net with 90 um     minor     fixed by the change of E1: the enable runs from the divider     sign-off slack and the views'
      of wire to the gate: ``cfg_phase``'s setup slack at SS                 beside the gate                                                 port timing
      fell from 146.7 to 64.8 ps
E5    The integration notes defined clk_cfg at the divider         moderate  the notes give the gate's output and the ECO's figures          ``make views``, read back
      buffer's output, which 1.1 removes, and the arrival at
      the definition point moved by 55 ps at SS
E6    The ECO's final report read the constraints without the      moderate  the edit writes its constraints with the tree in place for      final report of the ECO
      built tree: -238.5 ps setup at SS where the routed                     the final report; sign-off reads its own
      database had +20.2 ps
E7    The timer passes clk_core through the gate as well, so       moderate  the functional constraints stop clk_core at the loads of the    ``make clock-report``, which
      the 386 clk_cfg registers were also timed on clk_core                  gate's output                                                   fails on a register of a
      at its period                                                                                                                          domain that its tree walk misses
E8    Hold between clk_core and clk_cfg at FF, with the gate       no fault  the clk_cfg tree root is held to its 1.0 delay behind the       sign-off slack at SS, TT and FF
      matched at one corner                                                  clk_core root; first version: clk_cfg to clk_core hold at FF
                                                                             28.8 ps (1.0: 30.5)
E9    The 25% duty: the lockup latch that clk_cfg clocks opens     no fault  input slack 181.7 ps at SS; no negative-edge flip-flop; the     sign-off slack, pulse width
      at the falling edge, half a clk_core period earlier                    narrowest clk_cfg high pulse is 328 ps at SS
E10   Shift mode takes clk_cfg through the clk_core root now       no fault  first version: shift hold into and out of the clk_cfg tree      sign-off slack, shift mode; clock
      that the cfg mux and its delay chain are gone                          22.3 ps at FF (1.0: 24.3)                                       controller testbench (C13)
====  ===========================================================  ========  ==============================================================  ===================================

Review case C13 is closed by the gate: its output is low while its clock
is, and the clock controller testbench of 1.1 changes ``scan_mode`` in
both directions with every clock port low and both values of the gate's
enable, and sees no clock output move. The run fails on the 1.0 RTL.

8. Release 1.1 hand-off reset isolation
=======================================

The isolation of the hand-off's clk_dmd side ahead of a core reset
(interface document, sections 6.2 and 6.5) was read by a reviewer with the
requirements, the interface document, the diagnosis of the fault and the
RTL change, and the testbench was written to the interface document by
another engineer. Both worked the first version, in which ``core_ready``
followed the request alone, and found the same fault (F1). The cases are
listed below.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix                                                             Test or run
====  ===========================================================  ========  ==============================================================  ===================================
F1    A core reset pulse of four to six clk_core cycles, which     serious   fixed: ``core_ready`` also waits for every delay stage and      clock controller testbench: 48
      section 6.1 allows, leaves the delay line before the reset             ``core_lead_n``, so both isolations hold from edge 3 of the     resets of 4 to 14 cycles; run
      acts: ``core_ready`` rose again at edges 7 to 9, lifting               fall until edge 12 of the rise                                  ``reset_isolation``; both fail on
      the clk_cfg isolation (a ``CTRL`` write answered OKAY and                                                                              the first version
      its arm lost) and the clk_dmd one while the pointers clear
F2    The lead with a long pulse: last clk_dmd load edge against   no fault  margin of at least 437 ps on the three-cycle budget of the      interface document, section 6.5
      the earliest clear at SS                                               synchronizer with the crossing's 709.22 ps bound, and 1.45 ns
                                                                             with two edges; it holds for a clk_dmd period up to 1.16 ns
F3    clk_dmd stopped at the start of a core reset and restarted   minor     specified: clk_dmd must run through a core reset, or stay       ``make unit-tests``,
      within about two of its periods before the clear: the                  stopped from before it until after the release                  ``pwe_handoff_dmd_stop_tb``: 24
      synchronizer still shows the core ready                                                                                                core resets with clk_dmd at 1,016
                                                                                                                                             and 1,160 ps and 16 with clk_dmd
                                                                                                                                             stopped through the reset, read
                                                                                                                                             pointer skewed at the clear,
                                                                                                                                             isolated at every clear with no
                                                                                                                                             word loaded. The unsupported
                                                                                                                                             restart up to two periods before
                                                                                                                                             the clear is run and listed. With
                                                                                                                                             one clk_dmd edge before the clear
                                                                                                                                             the synchronizer still shows the
                                                                                                                                             core ready and a word is loaded,
                                                                                                                                             and the bench checks that outcome
F4    Demodulator reset alone or overlapping a core reset, and     no fault  the synchronizer clears to isolated and loads stay blocked      ``power_on`` (24 release orders),
      power-on in every order of release                                     until two clk_dmd edges after the release                       ``resets``
F5    Core reset with words in the FIFO and ``ho_ready`` low or    no fault  the presented word stays, and its take no longer moves the      ``resets``, stalled hand-off
      toggling                                                               read pointer
F6    Demodulator reset clearing ``taken_gray`` asynchronously to  no fault  a mixed pointer meets ``link_ok`` falling, which masks every    none; by reading
      clk_core                                                               write, and after realignment the pointer arrives before the
                                                                             link counts as up
F7    Shift exit with the delay line holding zeros and clk_scan    minor     specified, as C4: the four resets after shift mode              ``make unit-tests``,
      stopped fires a core reset without isolation                                                                                           ``pwe_clkctl_shift_exit_tb``: 48
                                                                                                                                             shift exits, half from the F7
                                                                                                                                             state, then the four resets, with
                                                                                                                                             isolations and release order as
                                                                                                                                             specified and a core and a
                                                                                                                                             configuration reset after each. The
                                                                                                                                             unsupported exit without the resets
                                                                                                                                             is run and listed. The core reset
                                                                                                                                             acts with neither crossing isolated
                                                                                                                                             until core edge 1, and the bench
                                                                                                                                             checks that outcome
F8    Shift exit from registers that leave the configuration       minor     specified, as C4: the four resets after shift mode; with them   ``make unit-tests``,
      reset's delay low and ``cfg_ready`` high resets the                    the pulse's own core and configuration resets follow            ``pwe_clkctl_shift_exit_tb`` counts
      configuration registers at the exit without the core                                                                                   it while the resets are low (2 to 4
      isolated, the configuration side of F7                                                                                                 times in 1 or 2 of 24 starts, seeds
                                                                                                                                             1 to 5) and checks the resets that
                                                                                                                                             follow
====  ===========================================================  ========  ==============================================================  ===================================

The fault itself is shown in a zero-delay run by ``reset_crossing`` with
the read pointer skew of the netlist (``make reset-skew``): it failed
on the 1.0 RTL with a data word outside a message and passes from 1.1 on.


9. Release 1.2 clock gates
==========================

The clock gates of release 1.2 (specification, sections 7.5 and 11) were
read by a reviewer with only the requirements, the specification with its
power plan and the interface document, who then read the RTL to confirm
or refute each case. The reviewer wrote two unit testbenches that run the
gated register block and the gated ring beside their 1.1 versions under
random traffic and resets and compare every output on every clk_core half
cycle, and showed each to fail on broken copies of the gates. P10 and P11
came from the layout runs, and P12 to P18 from the timed netlist runs and
sign-off of the layouts that followed (run record "Release 1.2: the
demodulator reset gate and the repair on extracted wires"), and P19 and
P20 from the clock report and timed runs of the layout that mended P18
(run record "Release 1.2: the memory clock gates beside their memories").
The cases are listed below.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix                                                             Test or run
====  ===========================================================  ========  ==============================================================  ===================================
P1    The flow hung every memory clock pin back on the net it      serious   fixed: a ring gate takes the place of the memory's clock        ``make clock-report``: memory lead
      came from, so a ring memory would sit on its gate at leaf              buffer, fed two levels above the registers, and each memory is  and skew at SS, TT and FF; sign-off
      depth and arrive a gate delay late                                     moved to the level that brings its lead nearest 8 ps; since     hold at FF
                                                                             run 48 the gate stands beside its memory behind a buffer (P18)
P2    The fake memories' Liberty charges clock energy on every     moderate  specified: section 11 gives the block figure as an estimate     ``make idle-power``, both figures;
      edge whatever the chip enable, so most of the block's                  of the memory model and judges standard cells on their own      ``make power-breakdown``
      saving is credited by the model; a compiled memory gates               figure as well
      its own clock
P3    The event gate's term for an interrupt unequal to its        minor     kept: it covers a state left by shift mode; the comment and     ``pwe_regs_gating_tb``: a copy
      events and enables is unreachable after any reset                      section 7.5 say so                                              without the term passes, as
                                                                                                                                             expected
P4    The capture window has no AXI4-Lite or event activity and    minor     specified: section 11 states both; a polling master opens the   workload probe of the reviewer,
      clk_dmd runs through it                                                port bank for each access                                       not committed
P5    A ring access in the cycle in which its gate opens, replay   no fault  the gate's enable is the memory's own chip enable               ``pwe_ring_gating_tb``: five seeds,
      start, pass boundaries, read after write, reads across                                                                                 lockstep with 1.1, a ring model,
      memories                                                                                                                               and each memory clocked exactly on
                                                                                                                                             its enabled edges
P6    First access after each reset, accesses in the first         no fault  each bank opens whenever its next state can                     ``pwe_regs_gating_tb``: eight
      cycle, long response stalls, split address and data,                   differ                                                          seeds of 1,000,000 cycles in
      events against an ``EVENT`` clear, ``IRQ_EN`` writes                                                                                   lockstep with 1.1; the bench's
                                                                                                                                             twelve runs
P7    Shift entry and exit with gates in the ring and clk_cfg      no fault  every gate opens on ``scan_mode``; the gated                    both unit testbenches; ``make
      trees                                                                  flip-flops are on the chains                                    scan-sim`` on the routed netlist
P8    The port gate's enable comes straight from the AXI4-Lite     no fault  the gate's latch is open only while its clock is                sign-off slack, gating checks at
      valid inputs and could pass a glitch                                   low; the enable is timed as a clock-gating check                SS, TT and FF
P9    Gate enables are unknown at power-on                         no fault  every register behind a gate is held in reset, and              ``make xcheck``; both unit
                                                                             a memory with an unknown chip enable does not write             testbenches
P10   The tree builder took the clk_cfg gate for a clk_core leaf   serious   fixed: while the tree is built, clk_core passes the gate and    ``make clock-report``: clk_cfg
      sink, so the clk_cfg registers came out 110 ps late                    the generated clock is defined again afterwards                 registers within 5 ps of clk_core
P11   With the first lead aim (12 ps within 20) a memory led by    moderate  fixed: aim of 8 ps within 15                                    ``make clock-report``
      27.8 ps and clk_core skew reached 60.5 ps at SS
P12   ``ho_valid`` fell 779 ps after ``rst_dmd_n`` at SS, through  serious   fixed: ``ho_valid`` is the register's flag gated by             ``make sdf-sim``: ``resets`` at SS;
      the synchronizer's clear, the reset tree and the register's            ``rst_dmd_n`` itself, bounded to 300 ps from port to port in    sign-off slack of the bound in both
      clear, which timing leaves out; the link samples half a                both modes (specification, section 7.4)                         modes
      clk_dmd period after the reset
P13   The repair rounds on the routed database timed with no       serious   fixed: each round reads its extraction back from a SPEF file    sign-off slack and electrical, runs
      extracted wires: shift hold at SS read 7.3 ps where                    and times one corner; setup under the margin is mended by a     41 to 43
      sign-off read -4.1, and threshold recovery slowed drivers              lower flavour of the same footprint, and recovery keeps cells
      on the scan enable tree, which its timer holds constant,               on constant nets and undoes a swap that takes a net over
      and elsewhere, so that up to 24 pins broke the slew limit              288 ps
      at SS
P14   Threshold recovery's check failed a setup fall of 15.2 ps    minor     fixed: a fall past the margin fails only where the slack ends   ``make vt`` on altered tables: a
      at TT that left 104 ps                                                 under it                                                        fall from 40 to 4 ps at SS fails
P15   At power-on the timed runs counted two setup misses while    no fault  the runner leaves out misses while all four reset ports are     ``make sdf-sim``; a copy of the SS
      every reset port was low: a flip-flop held by its set pin              low, read from a monitor of its own                             SDF with a 900 ps setup limit on a
      and a register file whose inputs came out of X on a                                                                                    toggling flip-flop fails ``axi``
      clk_core edge
P16   Shift-mode hold from ``scan_in[0]`` into chain 0's first     serious   fixed: delay buffers on each scan_in port's own branch, ahead   ``make sdf-sim``: ``power_on`` at
      flip-flop, in the late shift-mode clk_rx tree, had the                 of the scan mux, until its paths meet the hold margin at both   SS, run 43 against run 45
      repair put 460 ps of hold buffers on that flip-flop's D                corners, before the repair
      net, which ``rx_data[104]`` shares behind the scan mux; at
      SS the sample then missed the testbench's 1.2 ns clk_rx and
      the channel estimate changed
P17   The sample inputs were held only to their 16.3 ns budget:    serious   fixed: the layout stages bound the sample inputs to 600 ps      ``make sdf-sim``: ``power_on`` at
      in run 44, ``rx_valid`` reached the sample register 607 ps             over their input delay, from the mean clock arrival, as a       SS, run 45
      after the port at SS, after the next edge of the                       margin of their own; sign-off times the interface's budget
      testbench's 1.2 ns clk_rx, which changes the samples 600 ps
      before it
P18   On the placement of runs 45 and 46 a ring memory's clock     serious   fixed: the gate stands beside the memory's clock pin behind a   ``make clock-report`` on run 48:
      pin is 49.8 ps after the flip-flops' mean at SS; clk_core              buffer of its own; the tree stage bounds the lead on both       insertion 377.8 ps, skew 56.2 ps at SS
      insertion reaches 387.8 ps and skew 71.9 ps. Each ring                 sides (15 ps late to 15 ps early) and tunes the buffer's size
      memory's gate stood beside a repeater of the tree and drove
      up to 115 um of wire into the memory's 25 fF clock pin, 41
      ps at SS
P19   The clk_cfg flip-flops' mean came out 9.6 ps after           minor     fixed: a round on the routed database gives the clk_cfg gate    ``make clock-report`` on run 48: 1.1 ps
      clk_core's at SS on routed wires (run 46), where the tree              the threshold flavour with the smallest extracted offset at SS  at SS (10.9 ps before the round)
      stage's estimate gave -0.1 ps
P20   On run 48's netlist at SS, ``reset_isolation`` shows         no fault  specified: the last word's write pointer reaches the clk_dmd    ``tools/sdf_sim.sh --probe`` on run
      ``DONE`` in ``EVENT`` one read later than the RTL, and the             synchronizer 87 ps after a clk_dmd edge at SS and 179 ps        48 at SS and FF and on the 1.2 RTL;
      testbench's later accesses differ; the testbench passes on             before it on the RTL, so the word and ``DONE`` come one         edge times in the 1.3 run record.
      both                                                                   clk_dmd cycle later; the end crossing into clk_core takes the   The run's trace still differs at SS
                                                                             same edges on both; the interface document, section 4.1, says   and stays a listed miss
                                                                             that a read may show ``DONE`` only at a later read
====  ===========================================================  ========  ==============================================================  ===================================


10. Release 1.3 memories in shift mode and spare cells
======================================================

The two changes of release 1.3 were read by a reviewer who had no part in
them, from the requirements, the specification (sections 6, 7.3, 8 and
9), the interface document (section 6.6), the memory wrappers and the
modules that instantiate them, the shift-mode constraints, the delay
chain rule, the spare script, the port-register section of the clock
script and the place stage of the Makefile, as they stood in the trial
builds of runs 51 and 52. Read-only queries ran in the layout tool on
copies of the trial databases. The reviewer ran no flow stage,
simulation, proof or sign-off. The cases and what was done about each are
listed below.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix or statement                                                Test or run
====  ===========================================================  ========  ==============================================================  ===================================
R1    A failed spare run leaves a placed database without spares   serious   fixed: the spares are added on a work copy of the placed        Makefile, place recipe; the release
      that make takes as built. The place recipe copies                      database, which replaces the target only when the stage ends    run's place log shows the spares
      ``3_place.odb`` to the target (Makefile, line 137) before              without error                                                   line
      ``spares.tcl`` runs (line 140), and ``spares.tcl`` writes
      the database only at its end (line 786). On an error the
      recipe exits 1, but the target stays newer than
      ``inputs.sha`` and the Makefile has no
      ``.DELETE_ON_ERROR``, so the next make goes on to the clock
      tree with no spares and no message. ``check_floorplan.py``
      only counts ``spare_cells`` and ``spare_flops`` (lines 229
      to 233) and requires neither
R2    The rule for the later metal change clocks a spare flop      serious   stated: the trial clocks the spare flop from the nearest leaf   make spare-eco: new paths timed at
      from the nearest leaf of its domain. ``clk_core`` has the              of the clk_cfg tree that clocks its neighbour register, found   SS and FF, hold +12.0 ps at FF into
      free branch, the ring branch, the replay branch, a gate per            by tracing that register's clock; a later change takes the      the interrupt register
      ring memory and three ``clk_cfg`` bank gates. The nearest              leaf of the gate that clocks the flop's neighbours and checks
      leaf can sit behind another gate than the registers that               hold on extracted wires
      the flop exchanges data with. The flop then takes no clock
      when its logic runs, or runs through DRX capture. In the
      1.3 trial tree the ring registers arrive 57.4 ps after the
      replay registers (``4_1_cts.log``, ``cts_repair`` line), so
      a pick by distance alone can also lose 57 ps of hold or
      setup, and the metal change can add no base-layer hold cell
R3    Interface 6.6 says that no word left from before shift mode  minor     fixed: interface document section 6.6 reworded; no word from    none; by reading the FFT delay line
      reaches a port or a register, and cites the four-state                 before shift mode reaches a port, and the FFT delay lines'      and its valid flag
      reset check as evidence. The register half is false. After             first-frame reads are marked invalid
      a reset each FFT delay line reads entries 2 to DEPTH-1
      before they are written (``pwe_fft_delay.sv``, ``read_ptr``
      reset to 2 at line 37). head and next have no reset (line
      126). The write register's stale word is written at DEPTH-1
      on the first advance. Words from before the reset therefore
      pass the butterfly and twiddle registers in the first
      frame. ``out_valid`` masks them (``pwe_fft.sv``, lines 261
      and 264), so no port sees them. The ring (full count of
      4,608 words), the channel store (first reference writes,
      hand-off reads only tones with a reference,
      ``pwe_handoff.sv`` line 158) and the solver read only what
      was written. ``tb/pwe_xcheck_tb.sv`` never arms a capture
      or starts a replay, so the check it cites reads no memory
      word
R4    A memory access in the cycle in which ``scan_mode``          minor     stated: interface document section 6.6 says that an edge        none
      changes. Both modes hold ``scan_mode`` constant                        between the exit and the resets can write a memory, which the
      (``func.sdc`` line 53, ``shift.sdc`` line 25), so no path              resets do not undo; the delay from scan_mode is not timed and
      from ``scan_mode`` to the 38 enable gates                              the 1 ns quiet time is not checked
      (``pwe_sram_sp.sv`` lines 23 and 24, ``pwe_sram_rf.sv``
      lines 24 and 25), the ring and bank gates' test enables or
      the root muxes is ever timed. The 1 ns quiet time of
      specification section 8 is unverified against that net. On
      exit the registers hold shift data. An edge before the four
      resets assert can write any memory, so the contents are
      kept through shift mode but not across its exit. That is
      harmless, because 6.6 treats them as unknown afterwards
R5    The exception patterns were checked against the netlist.     no fault  None                                                            pattern queries in the layout tool
      ``memory_inputs`` (``shift.sdc`` line 62) matches 3,934                                                                                on the placed 1.3 trial database
      pins on the placed 1.3 database, all on the 38 macros
      (2,448 on the ring memories, 864 on the channel store, 546
      and 76 on the two register files). That is exactly the
      address and data pins, with no wmask, enable or clock pin.
      ``sync_first_stages`` (line 69) matches the 13 intended D
      pins. The TIEHI cells that carry synchronizer names (for
      example
      ``u_handoff.u_status_sync.sync_stage1[1]$_DFF_PP0__974`` in
      ``final/pwe.v``) have no D pin. ``func.sdc`` has no new
      exception, and the other synchronizers take a constant or a
      reset port in shift mode
R6    The proof script keeps its own list of eight synchronizers   minor     partly fixed: make shift-proofs is in the own checks and runs   make shift-proofs (own checks of
      (``scripts/shift_proofs.py``, lines 22 to 32), while                   on the routed netlist; the script still keeps its own list of   make signoff)
      ``shift.sdc`` cuts six. A stage added to ``shift.sdc``                 synchronizers, which must follow shift.sdc by hand
      later would be excepted without a proof. make shift-proofs,
      which specification section 8 names, is not in the Makefile
      yet. The property for memory enables does not cover a gate
      placed between the wrapper's AND and a macro pin by a metal
      change
R7    The spare groups have been through no stage after            minor     fixed by the release flow: the spares pass through every        make signoff on run 53's layout
      placement. ``final/pwe.v`` of the 1.3 build has no                     stage; equivalence and sign-off ran with them in (run record
      ``spare_`` instance, while ``place/pwe.v`` has 1,152. Clock            of release 1.3)
      tree, routing, repair, threshold recovery, equivalence
      (Makefile, equivalence target on ``vt/pwe.v``), the four-
      state check and sign-off were not run with them. The 216
      spare flops are unmatched registers for the equivalence
      checker and for sign-off's equiv and rtl checks. The flops
      are left without ``dont_touch`` (``spares.tcl``, comment
      above line 587), and nothing after placement checks that
      they stay firm, tied and unresized
R8    A spare flop's power-up and reset state. Each group has one  minor     stated: a register of a metal change that needs a reset value   none
      DFFASRHQNx1 and two DFFHQNx1 without reset, and none is                uses the reset flop with its reset pin moved onto the domain's
      scanned. A register of the change that needs a reset value             synchronized reset; the four-state check of a change's netlist
      may therefore only use the reset flop, with RESETN cut from            is left to that change
      tie-high onto the synchronized reset net of its domain. The
      four-state check runs on the synthesized netlist only
      (Makefile, xcheck target), so a plain flop used for control
      would go unseen
R9    The spares are held to no clock or scan check that could     no fault  fixed: specification section 8 names the spare flip-flops       scripts/check_floorplan.py in CI
      fail. On the placed database, ``check_setup`` finds no                 beside the synchronizer stages as off the chains
      unconstrained endpoint in either mode, and it reports 216
      unclocked register pins, all spare clocks tied low.
      ``check_floorplan.py`` exempts every ``spare_`` flop from
      the scan rule by name (line 34). A flop wired in by a metal
      change therefore stays exempt as a functional flop off the
      chains. That is allowed, but specification section 8 does
      not say so
R10   Tie cells and antennas. A group's tie-low net carries up to  no fault  The change rules limit wire length by slew at SS. A cut tie     signoff run ``--only``
      27 pins, and no slew, capacitance or fanout violation shows            stub stays on its tie cell and never floats                     electrical,antenna on the change's
      on the placed database. The kit's technology LEF has no                                                                                database
      antenna rule and its cells no gate area (grep ANTENNA gives
      0). The antenna check therefore passes for any long wire of
      a metal change, and the kit has no diode cell. Only slew
      and capacitance limit such a wire
R11   Three of the spare masters, NAND2xp5, NOR2xp33 and XOR2xp5   minor     stated: the spares keep the small RVT cells, since the          none
      (360 cells), are on the design's dont-use list (Makefile               dont-use list serves synthesis and the flow reads only the R,
      line 38, which the kit barred to ease congestion).                     L and SL flavours
      Specification section 9 and ``spares.tcl`` call RVT the
      kit's lowest-leakage flavour. The kit's SRAM flavour leaks
      less (INVx1 at TT 9.9 against 49.0 in the Liberty leakage
      tables), although the flow reads only R, L and SL.
      Standard-cell leakage is 81 uW at TT, and the spares' share
      of it is negligible
R12   Port-register clock delay buffers (``cts_repair.tcl``, from  minor     the section ran on the release tree: two BUFx2 on               run 53 tree log; sign-off clocks
      line 433). In the 1.3 build they have never run on a built             u_clkctl.phase_flag, which sign-off of run 51 had found 38.4    check of run 53
      tree, because ``4_1_cts.log`` has no port register line.               ps ahead of the clk_core mean; no other register was 15 ps
      The section changed twice in the working tree during this              ahead
      review: ``all_fanin`` and ``all_fanout``, which the layout
      tool does not have (it fails with invalid command name
      ``all_fanin``), and a factor 1e12 on arrivals that the tool
      gives in ps. On the placed database the current query finds
      682 registers, among them 11 chain heads and 12 chain ends
      through ``scan_in`` and ``scan_out`` in functional mode and
      289 configuration registers through ``axi_awvalid`` and
      ``axi_wvalid``. One BUFx2 adds 26.5 ps at SS on a clock pin
      (``ho_first``, 210.9 to 237.4 ps), so a chain end on a
      critical functional path can lose setup. Setup margin at SS
      was +1.6 ps at 1.2 sign-off. Skew cannot grow, since a
      buffer that brings no pin nearer the mean is removed. Hold
      is repaired afterwards by ``func_hold.tcl``
R13   Delay chain rule (``shift_hold.tcl`` line 151). In the       no fault  None beyond recording the hold-buffer share of the shift paths  make cell-shares of run 53
      trial the first ``clk_rx`` buffer left the hold TNS at                 against its 2% budget
      -1,879.7 ps and was removed, so the chain has 0 buffers.
      ``clk_dmd`` kept 4, and 147 hold buffers followed
      (``cts/shift_hold.log``). ``clk_rx`` now reaches its
      registers 79 ps before ``clk_core``, so its remaining timed
      paths into the core, such as ``sample_last`` into
      ``start_replay``, are repaired by hold buffers
====  ===========================================================  ========  ==============================================================  ===================================

11. Release 1.3 reset crossings, memory check derate and timed runs
===================================================================

Four faults were found in the design and its evidence, against the
interface document, the specification and the requirements. The unit
benches of the two reset crossings were written from the fault
descriptions and the interface document by an engineer who had not
written the fix, and were run on the RTL before and after it. The cases
and what was done about each are listed below.

====  ===========================================================  ========  ==============================================================  ===================================
ID    Failing case                                                 Severity  Fix or statement                                                Test or run
====  ===========================================================  ========  ==============================================================  ===================================
X1    After a short ``rst_dmd_n`` pulse, ``ho_valid`` rose again   serious   fixed: a second demodulator reset synchronizer drives only the  ``pwe_ho_valid_reset_tb``: 112 of
      with the pin while the output register still held its flag             port gate, so ``ho_valid`` stays low until the clk_dmd logic    196 pulses failed before, 0 after
      (its clear takes 779 ps through the clk_dmd reset tree at              has left reset (specification, section 7.4)
      SS), while the clk_dmd logic was in reset
X2    A receive reset cleared the clk_rx sample register under     serious   fixed: the sample register has no reset; the receive reset      ``pwe_rx_reset_crossing_tb``: the
      the core's take of the last word, so the core's readers of             stops its loads and reaches the core as a running flag, whose   sample register changed within 60
      ``sample_last`` could each see the old or the cleared                  synchronizer alone stops the takes; the toggle is cleared only  ps of a take edge at 6 of 151 steps
      value: no event, both ``RX_RESET`` and ``CAPTURED``, or a              while that flag is low (specification, section 7.4; interface   before, at none after; one outcome
      partly zeroed last word replayed                                       document, section 6.5). The open-ended crossing entry of the    at every step
                                                                             receive reset is gone and the flag is a listed synchronizer
X3    The first version of the X2 fix let the core see the         serious   fixed before it was committed: loads start on the clk_rx edge   a scratch bench of the bench author
      receive side running two clk_rx edges before loads started,            on which the flag rises                                         (4,695 of 4,696 words taken); not
      so an ``ARM`` accepted in that window dropped a word while                                                                             kept as a test
      armed
X4    The memories' extra derate reached their delay arcs only,    minor     fixed: ``-cell_check`` derates of 1.10 (early and late) on the  sign-off of run 58 in both modes
      not the 50 ps setup and hold checks at their pins                      memories in both modes; the timer applies the early factor to
                                                                             hold checks
X5    The timed netlist runs excused every flip-flop's miss from   serious   fixed: the runner traces each reset's flip-flops in the         make sdf-sim and the reset-crossing
      8 to 12 clk_core cycles after ``rst_core_n`` fell and the              netlist and excuses a miss only on the flip-flops that the      case on run 58; a checks file with
      read side's after any reset port, ran clk_core at 1 ns, and            falling reset clears, and for the core reset on their clk_core  11 misses in the old windows passed
      the SDF carried no clear arcs                                          followers through logic (no clk_cfg, clk_dmd or clk_rx flip-    the old runner and fails the new
                                                                             flop); the read side's window follows rst_core_n alone;         one with 6
                                                                             clk_core runs at 709.22 ps with the netlist's clock advanced
                                                                             so that the testbench samples the AXI4-Lite outputs at their
                                                                             budget point, and a top times every clk_cfg output and
                                                                             cfg_phase against its own; the SDF carries the set and reset
                                                                             arcs, and the runner fails one where any is 0
====  ===========================================================  ========  ==============================================================  ===================================
