.. ===========================================================================
.. 2026-12-22-final-signoff.rst : whole sign-off run of the last layout
.. ===========================================================================

================================
Whole sign-off run of run 19
================================

The sign-off command ran on the routed layout of commit ``88782e2``,
built with twelve threads from the clock tree on
(``signoff run signoff/pwe.toml --record``, 23 minutes). It returned
SIGNOFF FAIL before ``signoff/pending`` existed, with 26 checks passed
and two failed. Both failures are now listed there, which makes the
verdict SIGNOFF OPEN, not signed off. ``runs/signoff.csv`` holds the
recorded figures.

The figures of the run are listed below.

==============================  ==============================  =================
Figure                          Value                           Limit
==============================  ==============================  =================
Setup slack, func, SS/TT/FF     +5.3 / +134.3 / +176.4 ps       0
Hold slack, func, SS/TT/FF      +25.3 / +15.3 / +6.4 ps         0
Setup slack, shift, SS          +560.6 ps                       0
Hold slack, shift, SS/FF        -186.6 / -153.0 ps              0
Synthesized cells               79,343                          240,000
Placed cells                    92,159
Cell area                       13,617 um2
Utilisation                     66.3%
Die                             340.3 x 228.2 um                3:2
Static drop                     1.69%                           3%
Power, workload at TT           106.6 mW, 95.3 mW of it macros
Clock slew at TT                28.2 ps                         60 ps
Lines, branches covered         98.6%, 98.6%                    90%, 90%
Mutants caught                  86.7%, 80.0% in control         85%, 70%
Warm-up latency                 30,196 ns                       35,000 ns
Router markers, DRC, LVS        0, 0, pass
==============================  ==============================  =================

The failing lines are these.

``slack``: ``hold/shift/SS: -0.18656 ns, u_capture.sample_data[119] to
u_ring.g_macro[0].u_sram.g_wide.u_macro/wd_in[119]; 2246 of 29888
endpoints miss``. The session that repairs shift-mode hold after the tree
had cut the first run's 211 misses, but the functional repair of the later
stages rebuffers nets that are false for hold in functional mode. In shift
mode the clk_rx tree reaches the sample register about 260 ps before the
ring branch reaches the ring macros, and the macros need 50 ps of hold.
The shift-mode hold repair has to move after routing, as an ECO on the
routed database.

``electrical``: ``slew/func/SS: 24 pins over; worst _137380_/A1 0.4431 ns
(at most 0.32)``. The 20% slew margin of placement and tree repair halved
the worst excess of the first run but left more pins over. A repair of the
routed wires is still to be written.

The project's own checks on this layout are listed below.

==================  ==========================================================
Check               Result
==================  ==========================================================
scan shift          pass: 12 chains of 1,153 and 1,154 flip-flops, 3 lockups
reset check         pass on the RTL and on the synthesized netlist
equivalence         routed netlist equal to the RTL, scan held off
cell shares         SLVT 9.2% of cells; hold buffers 1.57% of cell area
clock report        clk_core skew 64.0 ps at SS, 60.2 at TT, 59.9 at FF;
                    insertion at most 345.5 ps on clk_core, 308.3 on clk_cfg
idle power          capture 1.46 mW, replay 59.02 mW of standard-cell power
                    at TT with extracted parasitics: 2.48%
==================  ==========================================================

The mutant run left eight survivors. Four are in control logic: a lost
reset of ``u_regs.port_open``, an inverted ``u_capture.sample_last`` in
the clk_rx sample register, the FFT's ``advance`` stuck at 1 in stage 3's
index and a bit of the FFT's start countdown. The others are a clock mux
select, a channel-store read decode, a reference-map mask bit and one sum
bit of an estimator multiplier. Each still needs a better test.
