.. ===========================================================================
.. 2026-12-23-handoff-reset.rst : core reset into the hand-off read side
.. ===========================================================================

======================================
Core reset into the hand-off read side
======================================

1. Run
======

The timed netlist run of ``resets`` on the routed 1.0 layout had reported
``data word taken outside a message`` at 91,420.772 ns and then reached its
wall-clock limit (cfg-crossing record, section 5). It was run again on the
1.0 netlist of release 1.0 (run 30's final DEF) with the slow corner's late
delays from its extracted parasitics, a 1 ns clk_core and seed 1, against
the 1.0 RTL, with the bench of this record (section 4).

=============================================  ==========  ===========  ======================
Run                                            RTL         Netlist      Netlist time
=============================================  ==========  ===========  ======================
``resets``, as before                          BENCH PASS  BENCH PASS   3,301 s, traces same
``resets``, ``+core_reset_lag=14``             BENCH PASS  BENCH FAIL   512 s
=============================================  ==========  ===========  ======================

The plain run passes on this layout. The 346 timing-check misses of the
netlist all lie in synchronizers or within 2 ns of a reset input falling.
It had not hung before: at 7 to 10 s of wall time for each simulated
microsecond, the 495.5 us of ``resets`` need close to an hour, and the
earlier run was cut at 3,600 s.

2. Cause
========

The failure is in the design. In the step "core reset during pass 1" a
core reset reaches the clk_dmd side of the hand-off FIFO through
``u_handoff.u_core_reset_sync``, whose assertion is asynchronous to
clk_dmd. It clears the read pointers and the write-pointer synchronizer
(``fifo_dmd_rst_n``). The output register (``ho_valid``, ``ho_data``,
``ho_first``, ``ho_last``) is reset only by ``rst_dmd_n``, so that a word
already presented stays, and it loads when ``fifo_ready`` compares the
synchronized write pointer with ``fetch_ptr``. The pointer bits clear at
slightly different times, the compare pulses for about 180 ps, and a
clk_dmd edge inside that pulse loads a stale word. In the plain run the
pulse (91,423.468 to 91,423.644 ns) falls between two clk_dmd edges. With
the reset moved 14 clk_core cycles later, the edge at 91,437.569 ns takes
it::

   91437.101  fifo_dmd_rst_n falls, read pointers 5 -> 0
   91437.468  load pulse begins (ho_valid's D high)
   91437.569  clk_dmd edge: 34 setup and hold misses on 17 u_handoff.ho_data flip-flops
   91437.739  ho_valid rises with ho_first 0, no message open
   FAIL 91438.078 ns link: data word taken outside a message

The word is a mix of stale FIFO entries. This breaks the interface
document, section 3 (no data word outside a message) and section 6.5 (the
next message after a core reset starts with a header). It is a reset
domain crossing: zero-delay simulation of the RTL cannot show it, and
static timing does not see it, since reset assertion arcs are not timed.
The earlier report at 91,420.772 ns came from run 19's layout, whose clk_dmd
tree was 34 ps shorter; that log no longer exists, so its edge is inferred.

3. Fix
======

Gating the load with the synchronized core reset would only win a race
between two paths from one asynchronous edge. The fix isolates the read
side before the reset reaches it: the clk_core side's isolation is
synchronized into clk_dmd and blocks every load, and the core reset acts
six clk_core cycles later. It changes the reset sequence of the interface
document, section 6.2, and was made in release 1.1 as part of its ECO; the
record "Hand-off reset isolation in the 1.1 ECO" gives the change, its
review, tests and runs. The 1.0 database keeps the fault.

4. Bench
========

The bench's six unbounded waits for a header or a word position on the
link are bounded like its wait for a message, so that a link that stops
ends the run with a failure instead of running into the 2 ms watchdog. A
run ends 5 us after its first failure. ``+core_reset_lag=N`` moves the
first core reset of ``resets`` by N clk_core cycles. Each was seen to
fail once: the bounded wait with ``ho_valid`` held low from 160 us, the
early end with a stray word forced in an RTL run, and the lag on the 1.0
netlist as above. With the lag at 0 the RTL log is unchanged, and all
eleven bench runs pass on the RTL.

5. Not checked
==============

Only lags 0 and 14 were run. Lags 9 to 18 are expected to fail from the
timing of the pulse, which was not confirmed. Only the slow corner's late
delays were used for this, and ``reset_isolation``, whose core resets may
meet the same fault, was not run on the netlist. The SDF holds the reset
assertion arcs at 0 ps, so the pulse's width in silicon will differ, but
the hazard comes from the structure, not from those figures.
