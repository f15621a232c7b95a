.. ===========================================================================
.. 2026-12-22-trial-synthesis.rst : first synthesis of the whole RTL
.. ===========================================================================

=====================================
Trial synthesis and the lane count
=====================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with
RVT, LVT and SLVT cells and the macros' Liberty, from the commit that
added the lane (``make synth``, eight threads). The figures come from the
synthesis report and its layout estimate, with ideal clocks.

The two lane counts that were built are compared below.

=============  ===========  =========  ==========  ===========  ========  ================
``LANES``      Cells        Registers  Area (um2)  SLVT cells   Macros    Estimated slack
=============  ===========  =========  ==========  ===========  ========  ================
2              134,121      21,402     56,318      not counted  46        0 ps
1              78,892       13,878     46,648      10.4%        38        1 ps
=============  ===========  =========  ==========  ===========  ========  ================

A lane came out at about 55,000 cells, against 28,000 in the plan. Its
FFT alone holds sixteen real 16-bit multipliers in carry-save form and
about 2,500 delay-line flip-flops with enable muxes, and the rotator and
estimator each hold four more multipliers. The other units add about
24,000 cells, where the plan had 18,000.

At two lanes the design would exceed the sign-off command's capacity of
about 110,000 synthesized cells in one level, and it lies 54,000 cells
from the planned size. At one lane it lies within 1,200 cells of the
planned 80,000 placed cells before repair, scan and clock buffers, so
``LANES`` is set to 1. The design is neither padded nor cut. The macro
count follows the lane count: 18 ring macros, 12 channel-store macros and
the eight register files of one lane, 38 in all.

One lane streams a pass in ``16 * 1152 = 18,432`` cycles. With the FFT
drain (about 1,060 cycles), the solver (about 1,040 cycles) and the
hand-off (about 2,470 cycles), the warm-up latency is about 42,500 core
cycles, or 30.1 us, against the 35 us requirement. This figure is
computed from the units' measured cycle counts, not simulated; the
workload run of the testbench measures it.
