.. ===========================================================================
.. spec.rst : Embroidery-PWE engine specification
.. ===========================================================================

=========================================
Embroidery-PWE paging warm-up engine
=========================================

1. Design
=========

Embroidery-PWE warms up the idle-mode receiver of the modem before each
paging occasion. It buffers one synchronization burst of four OFDM symbols
from four receive antennas, replays it twice through its replay lanes and
streams the timing offset, the frequency offset and a channel estimate of
612 subcarriers per antenna to the demodulator.

The block is one flat level in ASAP7 named ``pwe``. It runs at 1.41 GHz
(clk_core) and holds one replay lane, 38 SRAM macros and about 80,000
cells. Data flows from west (samples) to east (hand-off).

The sizing parameter is ``LANES`` in ``rtl/pwe_pkg.sv``. The RTL supports
one and two lanes and is built with one. Two lanes synthesize to about
134,000 cells and 46 macros, beyond the size of one level, while one lane
gives about 79,000 cells. Three lanes need a second ring read port and
are not built (section 10).

2. Units
========

The units are listed below. Each is one module in one file.

============================  ==================  ==================================================
Module                        Clock               Function
============================  ==================  ==================================================
``pwe``                       all                 top level, port buffers, unit wiring
``pwe_clkctl``                clk_core            scan clock muxes, root gates, divider, reset synchronizers
``pwe_capture``               clk_rx, clk_core    sample register, toggle crossing, arming, ring write, word count
``pwe_ring``                  clk_core ring       18 macros, write broadcast, registered read mux
``pwe_sequencer``             clk_core replay     shadow configuration, job dealing, NCO start phases, reference table, pass control
``pwe_lane``                  clk_core replay     one replay lane: rotator, FFT, estimator
``pwe_rotator``               clk_core replay     NCO and complex derotation
``pwe_fft``                   clk_core replay     1024-point radix-2^2 single-path delay feedback FFT
``pwe_estimator``             clk_core replay     per-tone products, pass-1 frequency sum, pass-2 filter
``pwe_cestore``               clk_core replay     12 macros, lane crossbar, three-way interleave
``pwe_solver``                clk_core replay     timing and frequency from pass-1 products (CORDIC)
``pwe_handoff``               clk_core, clk_dmd   bank reader, packer, asynchronous FIFO, link
``pwe_regs``                  clk_cfg             AXI4-Lite slave, configuration, status, interrupt
============================  ==================  ==================================================

Memories, clock gates, clock muxes, synchronizers and reset synchronizers
stand behind wrappers: ``pwe_sram_sp`` (single-port fakeram), ``pwe_sram_rf``
(two-port fakeregfile), ``pwe_clock_gate``, ``pwe_clock_mux``, ``pwe_sync``
and ``pwe_reset_sync``.

3. Operation
============

3.1 Capture
-----------

Software writes the configuration and then sets ``CTRL.ARM``. The arm
command is accepted when no capture, replay or hand-off is in progress
and the configuration passes the checks of section 3.6. On acceptance the core
copies the whole configuration into its shadow registers, clears the word
count and starts capture. A rejected arm sets an error event and changes
nothing else.

While armed, every clk_rx cycle with ``rx_valid`` high writes one 128-bit
word into the ring at the write slot, which then advances modulo 4,608.
Capture counts every word whose clk_rx edge follows clk_core edge 1 after
the ``ARM`` write's handshake W, two clk_core cycles before ``ARMED``
rises. The word count saturates at 4,608. The word that carries ``rx_last`` is
the last buffered sample. If the count, that word included, has reached
4,608, capture ends and the replay starts on its own. Otherwise capture
ends with the ``EARLY_LAST`` error and nothing starts. A receive reset
while armed ends capture with the ``RX_RESET`` error.

The burst position ``p`` numbers the buffered samples in time order from
0 (oldest) to 4,607 (the word with ``rx_last``). Position ``p`` lies in
ring slot ``(last_slot + 1 + p) mod 4608``. Slot ``t`` lies in ring macro
``t div 256`` at address ``t mod 256``.

3.2 Jobs and passes
-------------------

A pass streams 16 jobs, one for each pair of symbol ``s`` (0 to 3) and
antenna ``a`` (0 to 3). Jobs are dealt in symbol-major order, job
``j = 4 s + a``, round robin over the lanes, so lane ``j mod LANES`` takes
job ``j``. The jobs of one round start together. At two lanes lane 0
always takes antennas 0 and 2 and lane 1 antennas 1 and 3, and both lanes
of a round read the same ring word.

A job streams 1,152 consecutive samples starting at burst position
``W[s] + shift - 64``, one sample per cycle. ``W[s]`` is the configured
window start of symbol ``s`` and ``shift`` is 0 in pass 1 and the solver's
window shift in pass 2. Only the 1,024 samples from ``W[s] + shift`` on
enter the FFT. The 64 samples on either side keep the NCO phase running
and give the FFT and the estimator a gap between frames. A round takes
exactly 1,152 cycles, so a pass takes ``16 / LANES * 1152`` cycles (9,216
at two lanes) plus the drain of the last FFT frame (section 5.3).

3.3 Pass 1
----------

Pass 1 uses the configured windows and the configured NCO increment. On
symbol 0 the estimator multiplies the 127 PSS tones by the PSS sequence
and stores the products in the channel store. On symbol 2 it multiplies
the SSS tones by the SSS sequence, reads the stored PSS product of the
same tone, adds the conjugate product to its frequency sum and writes the
SSS product into the spare rows. Symbols 1 and 3 pass through the FFT and
are discarded.

The solver then reads both symbols' products in tone order and forms the
timing sum from neighbouring tones. It converts the timing and frequency
sums to angles with CORDIC, computes the measured delay, the window shift
and the frequency correction (section 5.6).

3.4 Pass 2
----------

Pass 2 moves every window by the window shift and derotates with the
configured increment plus the frequency correction. For each symbol and
tone the reference map (section 5.5) gives a reference or none. For a
tone with a reference the estimator forms the product ``Z`` of the FFT
output and the conjugate reference. The first reference of a tone in the
pass writes ``Z`` without reading. Each later one reads the stored
estimate ``H`` and writes back ``H + (Z - H) / 2^mu``. A tone without a
reference in a symbol is neither read nor written.

3.5 Hand-off
------------

After pass 2 the hand-off unit sends one message: a header word and 612
data words, antenna by antenna in tone order, four tones to a word. A
tone that has no reference in any of the four symbols is sent as zero, so
a stale or uninitialized store entry never leaves the block. The header
is marked by ``ho_first`` and the last data word by ``ho_last``. When the
demodulator has taken the last word, the occasion ends with the ``DONE``
event.

3.6 Configuration checks
------------------------

The arm command is rejected with ``BAD_CONFIG`` when any of these holds:

* ``W[s] < 64`` or ``W[s] > 3520`` for some symbol (a job would leave the
  burst);
* ``W[0] >= W[1]``, ``W[1] >= W[2]`` or ``W[2] >= W[3]``;
* the cell identity is 1,008 or more.

An arm while a capture, replay or hand-off is in progress is rejected with
``ARM_BUSY``. A busy ``ARM`` sets ``ARM_BUSY`` alone; the configuration is
checked only when the block is idle.

3.7 Warm-up latency
-------------------

The latency from the last buffered sample to the last hand-off word is
budgeted below at one lane, with ``ho_ready`` held high. The requirement
is 35 us.

==========================================  ==============  ========
Step                                        Cycles          Time
==========================================  ==============  ========
Crossing and ring write of the last sample  about 6 core    0.01 us
Pass 1 with FFT drain                       19,500 core     13.8 us
Solver                                      1,050 core      0.7 us
Pass 2 with FFT drain                       19,500 core     13.8 us
Hand-off, one tone a core cycle             2,470 core      1.8 us
Total                                                       30.1 us
==========================================  ==============  ========

At two lanes each pass takes about 10,300 cycles and the total is about
17 us.

4. Numeric formats
==================

All values are two's complement. ``a >>> k`` is an arithmetic shift right
(rounding toward minus infinity). ``round_k(x)`` is ``(x + 2^(k-1)) >>> k``.
``sat_n(x)`` clips ``x`` to the range of an ``n``-bit signed value.

The formats are listed below. I is always in the low half of a complex
field and Q in the high half.

=====================  ==================  =================================================
Value                  Format              Notes
=====================  ==================  =================================================
Receive sample         16-bit I and Q      antenna ``a`` in ``rx_data[32a+31:32a]``
Ring word              128 bits            as ``rx_data``
NCO phase              32-bit unsigned     2^32 is one turn
NCO increment          32-bit signed       turns per sample times 2^32
Sine and cosine table  16-bit, Q1.14       ``round(16384 cos(2 pi i / 1024))``, i = 0 to 1023
Rotator output         16-bit I and Q      ``x e^(-j phi) / 2``
FFT stage input        16, 17, 18, 19, 20  stages 0 to 4
FFT output ``Y``       22-bit I and Q      scaled by 1/16 against the plain DFT
Product ``Z``          23-bit I and Q      integer
Stored value ``H``     32-bit I and Q      ``Z`` or the estimate times 16 (4 fraction bits)
Solver operand         16-bit I and Q      ``sat_16((H >>> 4) >>> PROD_SHIFT)``
Timing, frequency sum  42-bit I and Q      integer
Angle                  16-bit signed       2^16 is one turn
Hand-off tone          16-bit I and Q      ``sat_16(H >>> (4 + HO_SHIFT))``
=====================  ==================  =================================================

5. Algorithms
=============

Every operation below is bit-exact. The reference model
(``model/``) implements the same steps, and the testbench compares the
hand-off words and result registers against it exactly.

5.1 Sine and cosine
-------------------

``COS[i] = round(16384 cos(2 pi i / 1024))`` and
``SIN[i] = round(16384 sin(2 pi i / 1024))`` for i = 0 to 1023, with
Python's ``round`` (half to even) on the real value. The RTL stores a
quarter wave and uses symmetry, which gives the same values.

5.2 Rotator
-----------

The phase of burst position ``p`` is ``phi(p) = (inc * p) mod 2^32``. The
sequencer computes the phase of each job's first sample and the rotator
adds ``inc`` for every later sample. With ``i = phi[31:22]``, ``c = COS[i]``
and ``s = SIN[i]``, the sample ``x`` becomes

* ``yr = round_15(xr * c + xi * s)``
* ``yi = round_15(xi * c - xr * s)``

which fits 16 bits because ``|x| <= 2^15``.

5.3 FFT
-------

The FFT is a 1024-point radix-2^2 single-path delay feedback pipeline of
five stages ``k = 0 .. 4`` with ``N_k = 1024 / 4^k``. Its output comes in
bit-reversed order: output number ``n`` of a frame is bin
``b = bitrev10(n)``. The frame is processed as follows, where the stage
input ``x`` has width ``w_k = 16 + k``:

1. BF2I, with a delay line of ``N_k / 2`` entries. For the local index
   ``c`` (0 to ``N_k - 1``) of each input: if ``c < N_k / 2`` the input
   goes into the delay line and the line's old output leaves the
   butterfly; otherwise the butterfly emits ``z + x`` and stores
   ``z - x``, where ``z`` is the line's output. The result has ``w_k + 1``
   bits.
2. BF2II, with a delay line of ``N_k / 4`` entries, works alike on its own
   local index. An input whose local index lies in the last quarter of
   ``N_k`` (the trivial twiddle) is first multiplied by ``-j``
   (``(r, i)`` becomes ``(i, -r)``). The result has ``w_k + 2`` bits.
3. For ``k < 4`` the output with local index ``c`` in quarter
   ``q = c div (N_k/4)`` and offset ``m = c mod (N_k/4)`` is multiplied by
   ``W^(e 4^k)`` with ``e = m * [0, 2, 1, 3][q]`` and
   ``W^E = COS[E mod 1024] - j SIN[E mod 1024]``:
   ``yr = sat(round_15(xr c + xi s))``, ``yi = sat(round_15(xi c - xr s))``,
   saturated to ``w_k + 1`` bits.

The local index of BF2I counts from the frame's first sample, that of
BF2II from the frame's first BF2I output (``N_k / 2`` advances later), and
that of the twiddle from the first BF2II output (``N_k / 4`` advances
after that). Butterflies never saturate. The ``-j`` rotation is done as a
swap and a subtraction, so an operand of ``-2^w_k`` needs no extra bit.

The frame and the next one may be separated by idle cycles. The FFT
advances only on an input sample or a drain cycle, and its output frame
follows its input frame by a fixed number of advances. The bit-exact
definition is the model's ``model/fft.py``, whose unscaled output is
checked against a floating-point DFT.

5.4 Tones and the channel store
-------------------------------

Tone ``t`` (0 to 611) is FFT bin ``b = (t - 306) mod 1024``, so the tones
cover bins -306 to 305 around DC. Bins 306 to 717 carry no tone. The PSS
and SSS occupy tones 243 to 369, sequence index ``n = t - 243``.

Each antenna has three banks of 256 rows. Tone ``t`` lies in bank
``b mod 3`` at row ``t div 3``. Consecutive FFT outputs ``n`` and ``n + 1``
fall in different banks because ``bitrev10(n) mod 3 = 2n mod 3``. The
SSS product of tone ``t`` lies in the same bank at row ``t div 3 + 123``
(rows 204 to 246).

5.5 References
--------------

The reference map ``REFMAP[s]`` of symbol ``s`` has a kind and, for the
QPSK kind, a comb spacing ``2^sp`` and offset ``off``. Tone ``t`` has a
reference in symbol ``s`` when

* kind 0 (none): never;
* kind 1 (PSS) or 2 (SSS): ``243 <= t <= 369``;
* kind 3 (QPSK): ``t mod 2^sp = off``.

``first(s, t)`` holds when ``t`` has a reference in ``s`` and in no earlier
symbol. ``any(t)`` holds when ``t`` has a reference in some symbol.

The sequences are those of 3GPP TS 38.211. With ``N_ID2 = N_ID mod 3`` and
``N_ID1 = N_ID div 3``:

* PSS (section 7.4.2.2): ``d(n) = 1 - 2 x((n + 43 N_ID2) mod 127)``, with
  ``x(i+7) = (x(i+4) + x(i)) mod 2`` and
  ``[x(6) .. x(0)] = [1 1 1 0 1 1 0]``.
* SSS (section 7.4.2.3):
  ``d(n) = [1 - 2 x0((n + m0) mod 127)] [1 - 2 x1((n + m1) mod 127)]`` with
  ``m0 = 15 (N_ID1 div 112) + 5 N_ID2``, ``m1 = N_ID1 mod 112``,
  ``x0(i+7) = (x0(i+4) + x0(i)) mod 2``, ``x1(i+7) = (x1(i+1) + x1(i)) mod 2``
  and ``[x(6) .. x(0)] = [0 0 0 0 0 0 1]`` for both.
* QPSK (section 5.2.1): ``c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2`` with
  ``x1(n+31) = (x1(n+3) + x1(n)) mod 2``, ``x1(0) = 1``, ``x1(1..30) = 0``,
  ``x2(n+31) = (x2(n+3) + x2(n+2) + x2(n+1) + x2(n)) mod 2`` and
  ``x2(i)`` bit ``i`` of ``SEED[s]``. Tone ``t`` uses ``a = 1 - 2 c(2t)``
  and ``b = 1 - 2 c(2t+1)``.

The product of an FFT output ``Y`` and the conjugate reference is

* PSS or SSS with sign ``d``: ``Z = d Y``;
* QPSK: ``Z = round_8(181 (Yr a + Yi b))`` for I and
  ``round_8(181 (Yi a - Yr b))`` for Q, which is ``Y (a - j b) / sqrt(2)``
  to within 0.03%.

5.6 Estimator and solver
------------------------

Stored values are ``16 Z`` (four fraction bits). The pass-2 update of a
tone that is not a first reference is ``H' = H + ((16 Z - H) >>> mu)``.

The solver operand of a stored value ``H`` is
``v(H) = sat_16((H >>> 4) >>> PROD_SHIFT)`` for I and Q alike. Products of
two operands use ``conj(u) v``:
``re = ur vr + ui vi`` and ``im = ur vi - ui vr``.

* Frequency sum ``F``: over every antenna and PSS tone, ``conj(v(P)) v(S)``
  where ``P`` and ``S`` are the stored PSS and SSS products of the tone.
  Each lane accumulates its own part during pass 1 and the solver adds
  the parts.
* Timing sum ``T``: over every antenna, both symbols (PSS and SSS
  products) and ``n = 0 .. 125``, ``conj(v(X_n)) v(X_(n+1))``.

Both sums are 42-bit. CORDIC vectoring turns ``(re, im)`` into an angle:

1. If ``re < 0``, negate both and start from ``z = -32768`` (half a turn);
   else start from ``z = 0``. Widen to 44 bits and shift both right by 2.
2. For ``i = 0 .. 15``, with ``A[i] = round(65536 atan(2^-i) / (2 pi))``:
   if ``im >= 0``: ``re, im = re + (im >>> i), im - (re >>> i)`` and
   ``z = z + A[i]``; else ``re, im = re - (im >>> i), im + (re >>> i)`` and
   ``z = z - A[i]``.
3. The angle is ``z`` taken modulo 2^16 as a signed 16-bit value.

From the angles ``aT`` and ``aF``:

* measured delay ``d = -((aT + 32) >>> 6)`` samples (the signal starts
  ``d`` samples after the configured window);
* window shift ``shift = clamp(d - GUARD, 64 - min W, 3520 - max W)``, and
  the ``SATURATED`` flag when the clamp changes the value;
* frequency correction ``dinc = trunc((aF * 65536) / (W[2] - W[0]))``,
  divided toward zero, and the pass-2 increment ``NCO_INC + dinc``.

The guard keeps the pass-2 window inside the cyclic prefix when the
channel has several paths. Without it the window would start on the mean
delay and take in samples of the next symbol.

5.7 Accuracy
------------

The model's FFT, scaled back by 16, stays within
``400 + 2^-15 max|X|`` input LSB of a floating-point DFT per component.
With the default configuration, one path and a pass-1 window inside the
cyclic prefix, the model meets the tolerances below on each of 58,960
bursts from its burst synthesizer, at least 9,494 of them inside each
row's condition. Each tolerance stands at least 30% (frequency), 3 dB
(channel) or one sample (delay) beyond the largest error of its row. The
bursts cover cell identities 0 to 1,007 and delays of -20 to +20 samples,
at random offsets within each bound and at the bound itself, without
noise and at SNR 10 and 20 dB, as the run records "Accuracy tail sweep"
and "Delay at SNR 10 dB within 5 kHz" give them. The offset is what
remains after ``NCO_INC``, so a known coarse offset belongs in
``NCO_INC``.

=========================  ===========  ============================================
Quantity                   Tolerance    Condition
=========================  ===========  ============================================
Measured delay             3 samples    offset within 2 kHz, SNR 10 dB or more
Measured delay             7 samples    offset within 5 kHz, no noise or SNR 20 dB
Measured delay             8 samples    offset within 5 kHz, SNR 10 dB or more
Frequency correction       50 Hz        offset within 1 kHz, no noise
Frequency correction       100 Hz       offset within 2 kHz, no noise
Frequency correction       160 Hz       offset within 3 kHz, SNR 20 dB
Frequency correction       260 Hz       offset within 5 kHz, SNR 20 dB
Channel estimate error     -26 dB       offset within 2 kHz, no noise
Channel estimate error     -19 dB       offset within 5 kHz, no noise
Channel estimate error     -16 dB       offset within 5 kHz, SNR 20 dB
=========================  ===========  ============================================

The frequency correction aliases beyond about 7 kHz, half a turn over
``W[2] - W[0]``.

6. Memories
===========

The macros are the kit's fake memories, which have typical timing views
only. Their figures are estimates and carry a 10% derate.

===================  ======================  ======  ===============================================
Use                  Macro                   Count   Organization
===================  ======================  ======  ===============================================
Sample ring          fakeram_256x128         18      slot ``t`` in macro ``t div 256``, address ``t mod 256``
FFT delay 512        fakeregfile_128x64      4/lane  circular buffer, I in bits 31:0, Q in 63:32
FFT delay 256        fakeregfile_128x64      2/lane  as above
FFT delay 128        fakeregfile_128x64      1/lane  as above
FFT delay 64         fakeregfile_64x64       1/lane  as above; delays of 32 and less in flip-flops
Channel store        fakeram_256x64          12      antenna ``a``, bank ``k`` in macro ``3a + k``
===================  ======================  ======  ===============================================

The register files' write masks are tied high, since every write is a
whole word. A register file is never read and written at the same address
in one cycle. The single-port macros take ``ce_in`` only in a cycle that
reads or writes.

The estimator's read-to-writeback latency is fixed at 4 cycles. It is not
a multiple of three, so a write-back never meets a read in the same bank.
Jobs of one antenna never overlap, so each bank serves one lane at a time.
Capture and replay never use the ring at the same time.

7. Clocks and resets
====================

7.1 Clocks
----------

The clocks are listed below.

==========  ==========================  ============  =========================================
Clock       Source                      Period        Relation
==========  ==========================  ============  =========================================
clk_core    port ``clk_core``           709.22 ps     main
clk_cfg     gate in ``pwe_clkctl``      1,418.44 ps   edge-aligned with clk_core, timed crossings
clk_rx      port ``clk_rx``             32,552.08 ps  asynchronous
clk_dmd     port ``clk_dmd``            1,017.25 ps   asynchronous
clk_scan    port ``clk_scan``           10,000 ps     shift mode only
==========  ==========================  ============  =========================================

7.2 Clock structure
-------------------

The clk_core, clk_rx and clk_dmd trees start at a clock mux that selects
``clk_scan`` when ``scan_mode`` is high, and the clk_cfg tree at a gate
on the clk_core root. The clk_core tree has three branches below its
mux. The always-on branch holds the synchronizers, the divider, the gate
enable logic and the capture's crossing logic. The ring branch (capture
state and ring) is gated by an enable that is raised for each captured
sample, for each arm command and during a replay. The replay branch
(sequencer, lanes, channel store, solver, the hand-off write side) is
gated while the replay is idle. Every event that must reach a gated
branch raises that branch's enable in the same cycle. Both gates also
open while the core is in reset, so that every flip-flop of a gated
branch takes its reset value on a clock edge as well. Both gates are
clock-gate cells at the root, and ``scan_mode`` drives their test enable.

clk_cfg comes from a third clock-gate cell at the root,
``u_clkctl/u_gate_cfg``, on whose output the generated clock clk_cfg is
defined. It passes the first half of every other clk_core cycle, so
clk_cfg rises with every other rising clk_core edge and is high for a
quarter of its period. Its enable is the next state of a divide-by-two
register on the ungated clk_core, which has no reset and stops and starts
only through its data input, so that clk_cfg has no shortened pulse.
``scan_mode`` drives its test enable. ``cfg_phase`` is high in the
clk_core cycle that ends on a rising edge of clk_cfg, as the gate's enable
is, and low while a configuration reset stops clk_cfg. The divider and
the phase flag are flip-flops on ordinary leaves of the always-on branch.

Release 1.0 took clk_cfg from the divider register itself, through a
buffer cell and a fourth root mux, on the same edges at 50% duty. Release
1.1 replaced them by the gate.

The insertion budget is about 80 ps for the mux and gate at the root and
300 ps for the tree. The macro clock pins are scheduled up to 25 ps early
at the slow corner and the flip-flops are balanced within 30 ps, so every
sink of a domain lies within 60 ps (reference document "A Multilevel Low
Power Clock Network Driven Placement", section 3.4). Each memory clock
pin has a buffer of its own beside a repeater of the register tree, fed
from the level, and of the size, that brings its lead nearest 8 ps on
estimated wires within a window from 15 ps late to 15 ps early. A ring
memory's gate stands beside the memory's clock pin behind that buffer,
so that the gate drives only a short wire into the memory's clock pin
and the long wire lies between the buffer and the gate. The clk_cfg tree
is balanced to the gated clk_core branches, and after routing the clk_cfg
gate takes the threshold flavour that brings the clk_cfg flip-flops'
mean nearest clk_core's on extracted wires at SS. While the tree is built,
clk_core passes the clk_cfg gate, so that the tree builder balances the
clk_cfg registers with clk_core's instead of taking the gate for a leaf;
clk_cfg is defined on the gate's output again afterwards. The tree builder balances the
two gated branches against each other only coarsely, and the ring branch,
which spans the ring memories, comes out about one repeater later. The
earlier branch therefore gets buffers between its gate and its tree
until the mean arrivals at the two branches' registers agree within half
a buffer.

Because the trees are balanced, the crossings between clk_core and
clk_cfg are ordinary synchronous paths of one clk_core cycle. A value that
a clk_core register launches on clk_core edge N is taken by the clk_cfg
registers on the first rising clk_cfg edge after N, never on N itself.
That is edge N+1 when ``cfg_phase`` is high in the cycle from N to N+1,
and edge N+2 when it is low, since N was then a rising clk_cfg edge
itself. A value that a clk_cfg register launches is taken by the clk_core
registers on the next clk_core edge. Every core event is held for two
clk_core cycles (``event_level``), so that one rising clk_cfg edge always
samples it.

The gate's output changes in the same simulation time step as the
clk_core root and ahead of every register update, so a zero-delay
simulation of the RTL takes each value on the hardware's clk_cfg edge.
The testbench checks that edge (interface document, section 4.1). In
release 1.0, where clk_cfg came from a register, the clk_cfg registers ran
after the clk_core registers of the same edge, and a value launched on a
clk_core edge that is also a rising clk_cfg edge was taken on that edge
in the RTL, one clk_cfg cycle early.

7.3 Shift-mode clocking
-----------------------

In shift mode one clock, clk_scan, drives all four trees, so every
crossing and every chain that passes between trees becomes a path of one
clock. The trees differ in length. The clk_core tree, with its gate and
its many sinks, is the longest, and the clk_rx and clk_dmd trees reach
their registers 80 to 180 ps earlier. A chain that passes from one tree
to another does so through a lockup latch, so its hold does not depend on
the trees' difference.

The memory wrappers hold every memory enable low while ``scan_mode`` is
high (section 8), so the memories' address and data pins are never
sampled in shift mode, and the synchronizers' first stages carry no test
data. The shift-mode constraints therefore leave out the paths into the
memories' address and data pins and into the first stages of the
synchronizers that are fed from a register. Each of these exceptions
rests on a proof on the routed netlist (section 8). Before release 1.3
these paths were timed, and the clk_rx sample register's paths into the
ring memories' write data alone needed the clk_rx tree to be lengthened
to the clk_core tree's arrival.

A chain of delay buffers (``BUFx2``) on a tree's clk_scan branch, between
the scan clock's distribution and its root mux, remains available for the
paths that are still timed between trees. The functional clock does not
pass through the chain, so functional insertion is unchanged. The layout
flow adds one buffer at a time after the tree is built, for as long as
each one lowers the total shift-mode hold miss, and takes out the first
one that does not. The table below gives the chains and the median
arrivals from the ``clk_scan`` port at the slow corner, on the placed
tree with estimated wires, for release 1.2 (run 50) and release 1.3.

==========  ===================  ===================  ===================  ===================
Tree        Delay buffers, 1.2   Median, 1.2 (ps)     Delay buffers, 1.3   Median, 1.3 (ps)
==========  ===================  ===================  ===================  ===================
clk_core    0                    830                  0                    548
clk_rx      21                   1,077                0                    469
clk_dmd     10                   883                  4                    476
==========  ===================  ===================  ===================  ===================

The clk_dmd chain serves the hand-off outputs. In shift mode they are
timed on clk_scan from the mean arrival of its registers, which the
clk_core tree sets, and without the chain 74 of them (``ho_data``,
``ho_first`` and one ``scan_out``) miss hold by up to 19.3 ps on the
placed tree of release 1.3. The clk_cfg
tree takes clk_scan through the clk_core root mux and the open clk_cfg
gate, so it starts where the clk_core tree does and needs no chain. The
hold misses that remain are repaired after the tree, and again on the
routed and extracted database, by hold buffers. Shift mode runs at 10 ns,
so the chains cost no setup margin.

7.4 Resets
----------

``rst_rx_n`` and ``rst_dmd_n`` assert asynchronously and are released by
two flip-flops on their own clocks. ``rst_core_n`` and ``rst_cfg_n`` are
requests, synchronized by two flip-flops on the ungated clk_core before
they act, so that every reset of clk_core or clk_cfg logic asserts and
releases on a clk_core edge. Only the clk_cfg port logic and ``cfg_phase``
take ``rst_cfg_n`` directly, so that the port closes at once. In shift mode
every synchronized reset is held inactive.

``ho_valid`` is the output register's flag gated by ``rst_dmd_n`` itself
and by a second demodulator reset synchronizer that drives only this
gate. The pin takes ``ho_valid`` low within 300 ps of the port falling,
before the link's next sample half a clk_dmd period later. The gate's
synchronizer falls one clear-to-output delay after the pin and rises only
at its release, so ``ho_valid`` stays low until the clk_dmd logic has left
reset, whatever the pulse length. The register's own clear comes through
the clk_dmd reset tree, which timing leaves out (779 ps at SS with the
clear arcs timed). The path from port to port is bounded in both modes to
300 ps (constraints, section "Asynchronous resets").

The clk_rx sample register has no reset, because the core reads it
without a synchronizer behind the toggle, and a clear landing at a take
edge could give each of its readers a different word. The receive reset
instead stops the loads and reaches the core through a running flag
(``rx_up``) and the core's synchronizer of it. The flag falls at once with
the synchronized receive reset and rises two clk_rx edges after the reset
level, taken on clk_rx, has risen. The toggle is cleared only on clk_rx
edges after that level was low, so a clear changes the toggle only while
the flag has been low for a clk_rx cycle and stays low for two more, and
the core takes no word for it. Loads start on the clk_rx edge on which the
flag rises, so no word is lost while the core sees the flag high.

The two domains isolate each other around these resets, from one clk_core
cycle before the reset asserts to one cycle after its release, because a
path through an asynchronous reset pin is not timed. The isolated
signals are listed below.

=================  =========================================  ==============================================
Direction          Signals                                    Isolation
=================  =========================================  ==============================================
clk_cfg to core    arm command, configuration registers       arm command dropped, so no copy is taken
core to clk_cfg    ``STATUS`` bits, events, ``RES_`` values   forced to zero, ``CTRL`` answers SLVERR
core to clk_dmd    hand-off write pointer and FIFO words      no word loaded into the output register
                                                              (release 1.1)
=================  =========================================  ==============================================

clk_dmd is asynchronous to clk_core, so its side of the hand-off takes the
isolation through a two-flop synchronizer of ``core_ready``, which may take
three clk_dmd cycles (3.05 ns). In release 1.1 the core reset therefore
passes six more clk_core flip-flops (4.26 ns) before it acts, and
``core_ready`` stays low while the request is in them. The core reset
still clears the clk_dmd read pointers at once, so that they agree with
the write pointer also when clk_dmd is stopped, but no load can follow
from their unequal clearing. Release 1.0 had neither, and on its routed
layout a stale word could leave outside a message.

The configuration registers are reset from the clk_core side through
their asynchronous reset pins, since clk_cfg stops with them. The divider
is stopped and started through its data input, so clk_cfg has no
shortened pulse, and clk_cfg restarts one clk_core cycle before the
configuration registers are released, so that they also take their reset
on a clock edge. The clk_cfg port logic is released by a second
synchronizer on clk_cfg. The arm command passes a two-flop synchronizer
into the core, because the configuration reset clears it at an arbitrary
time. The sequence with its cycle counts, the shortest reset pulse and
what a reset of one domain alone does are specified in the interface
document, section 6.

7.5 Clock gates for standby power
---------------------------------

In DRX capture the block waits for samples at 30.72 MHz while clk_core
runs at 1.41 GHz, so every clock edge that reaches an idle register or
memory is paid for in the standby budget. Release 1.2 therefore gates
each ring memory and each register bank of clk_cfg by its own activity,
following the activity-driven gating of reference document "A Multilevel
Low Power Clock Network Driven Placement", section 2.7.2: a gate pays
where the switched capacitance behind it is large and its enable is low
most of the time. Every gate is a ``pwe_clock_gate`` cell whose test
enable is ``scan_mode``, so every register and memory behind it sees
``clk_scan`` in shift mode. The gates of the block are listed below.

===============================  ===========  ==================================  ===========================================
Gate                             Clock in     Clocks                              Enable
===============================  ===========  ==================================  ===========================================
``u_clkctl.u_gate_ring``         clk_core     ring branch                         ring wake, replay active, core reset
``u_clkctl.u_gate_replay``       clk_core     replay branch                       replay wake, replay active, core reset
``u_clkctl.u_gate_cfg``          clk_core     clk_cfg                             divider next state (section 7.2)
``u_ring.g_macro[m].u_gate``     ring branch  ring memory ``m`` (18 gates)        chip enable of memory ``m``
``u_regs.u_gate_port``           clk_cfg      AXI4-Lite handshake, request and    any AXI valid, ready, ``BVALID``, ``RVALID``,
                                              response registers, arm pulse       arm pulse, or port not yet open
``u_regs.u_gate_event``          clk_cfg      ``EVENT`` register, ``cfg_irq``     core event, accepted write, or ``cfg_irq``
                                                                                  unequal to its events and enables
``u_regs.u_gate_config``         clk_cfg      configuration registers             accepted write, or configuration reset
===============================  ===========  ==================================  ===========================================

A ring memory's chip enable is high only in a cycle that reads or writes
it, and the memory does nothing on an edge without it, so the gate
changes no memory's contents or output. In a capture one memory is
written per sample, and in a replay one memory is read per cycle. The
ring gate stands between the memory's own clock buffer and its clock pin
(section 7.2), so the memory clock pins keep their schedule.

Each clk_cfg bank is clocked in every cycle in which its next state can
differ from its state. The request registers are the exception: with
every request channel idle they would load the idle bus, and they are
read only in the handshake cycle, which follows a cycle in which both of
their channels were valid and the gate was open. The port bank is also
open in the first cycle after the port reset, so an access in that cycle
is answered as before. The configuration bank is open while the
configuration reset is asserted, so its registers still take their reset
value on clock edges. The event bank's term for ``cfg_irq`` unequal to its
events and enables is reached only from a state that shift mode leaves,
since every reset clears both. Only the port reset synchronizer sees every clk_cfg
edge. Every AXI4-Lite signal, ``cfg_irq`` and ``cfg_phase`` keeps the
cycle that the interface document gives it.

The enables are ordinary synchronous paths of their gate's clock and are
timed at every corner as clock-gating checks. The port bank's enable
takes the AXI4-Lite valid inputs directly, within their input budget.

8. Modes and scan
=================

The modes are ``func`` (``scan_mode`` and ``scan_en`` low) and ``shift``
(both high). In shift mode ``clk_scan`` drives every scan flip-flop
through the root muxes and the open clock gates, and twelve chains from ``scan_in[11:0]`` to
``scan_out[11:0]`` are balanced within 10%. A chain that passes from one
tree to another passes through a lockup latch clocked by the launching
tree. Only the stages of the reset and crossing synchronizers and the
spare flip-flops of section 9 are not scanned. No chain ends on a
synchronizer's first stage, because the stages' inputs cross from
another clock and carry no test data, and the spare flip-flops have their
clocks and inputs tied. Mode pins change only
while every clock port is low and has been for at least 1 ns, and
``clk_scan`` is held low in functional mode. In the RTL the scan outputs
are tied low and the chains are stitched after placement.

Only these two combinations of the mode pins are supported. There is no
capture mode, so the chains give chain integrity but no test of the
logic between them. Shift mode leaves the state of every register
undefined, and the reset synchronizers are held inactive while
``scan_mode`` is high. All four resets must be asserted after shift mode,
for the minimum pulse of the interface specification, section 6, before
the block is used again.

The memory wrappers hold the chip, read and write enables of all 38
memories low while ``scan_mode`` is high, so no memory is read or
written in shift mode and each keeps its contents and its last read
word (interface specification, section 6.6). The gate is an AND with the
inverted ``scan_mode`` in each wrapper, after the enable's own logic, so
functional paths gain one gate at their end. Two properties, proved on
the routed netlist by ``make shift-proofs``, support the shift-mode
exceptions of section 7.3. No memory enable pin can be high while
``scan_mode`` is high, whatever the registers hold. With ``scan_mode``
and ``scan_en`` high, no scan input, scan enable, clock pin, asynchronous
set or reset pin or output port depends on a synchronizer stage. Each
property fails on a netlist without the gating.

The clock targets (insertion and skew per domain) hold in functional
mode. In shift mode the insertion from ``clk_scan`` is longer by the
delay chains of section 7.3, which cost no margin at 10 ns. The 60 ps
skew bound covers every register and memory clock pin of a domain, every
gate of section 7.5 included.

The clock structure is built in this order: the tree with clk_cfg
balanced to clk_core, the memory clock pins, the balancing of the gated
clk_core branches, setup repair,
functional hold repair at the fast corner, the shift-mode delay chains,
and shift-mode hold repair. After routing, shift-mode hold, functional
hold, setup and slew are repaired in that order, and every later round
times the earlier rounds' changes again in its own mode. Last, cells with
more than 15 ps of setup slack at SS move to a higher threshold flavour
of the same footprint, one flavour a pass, and a swap on any path short
of 5 ps of hold at FF or SS is undone.

9. Floorplan and power
======================

The die is a 3:2 rectangle sized for 63% utilization at the floorplan,
macros counted. The floorplan script places every macro from its LEF
size and derives the outline from the first synthesis.

The ring takes the west part of the core in two rows of nine macros,
flush with the north and south core edges, built of back-to-back pairs
whose pin edges face shared channels. The band between the rows holds
capture, the read mux, the sequencer and the clock controller. The
lane's eight register files stand in two rows of four at the north-east,
and the lane logic runs west to east below them. The
channel store stands as three stacks of four macros between the
estimators and the hand-off unit at the east edge.

Spare cells for metal-only changes stand in groups across the
standard-cell area. Each group holds the cells below, all in the RVT
flavour, the kit's lowest in leakage, with a tie-low and a tie-high cell
of its own. Every input hangs on the group's tie-low net but the
asynchronous set and reset of the reset flip-flop, which are active low
and hang on its tie-high net. The flip-flops' clocks are tied low, so the
spares take no clock power, and every output is open. A metal-only
change cuts an input from its tie net and wires the cell in.

============  ==========================  =====
Kind          Cell                        Count
============  ==========================  =====
Inverter      ``INVx1``                   2
Buffer        ``BUFx2``                   2
NAND          ``NAND2xp5``                2
NOR           ``NOR2xp33``                2
AND-OR        ``AO21x1``                  1
OR-AND        ``OA21x2``                  1
XOR           ``XOR2xp5``                 1
Flip-flop     ``DFFHQNx1``                2
Reset flop    ``DFFASRHQNx1``             1
Tie cells     ``TIELOx1``, ``TIEHIx1``    1 each
============  ==========================  =====

The layout flow adds the groups to the placed database after the scan
chains are stitched, so no chain reaches a spare flip-flop. It finds
each unit's region from its registers, gives every unit a first group
near their median, then adds groups until every row site lies within
30 um of a group's centre, and shares the rest of 1% of the
standard-cell area among the units by their register counts. The groups
are fixed in place, and the cells are named ``spare_UNIT_N_KIND``. Release
1.3 carries 72 groups of 16 cells, 132 um2 in all; the figures of its
release run are in the README.

The grid has followpins on M1 and M2, straps on M5 and M6, and a mesh on
M8 and M9 that carries the supply pins. Signals route on M1 to M7. Static
drop is at most 3% per rail, with 2.0 mW on every ring macro and 1.2 mW
on every other macro.

10. Sizes and margins
=====================

At the slow corner a scan flip-flop's clock-to-output (about 77 ps with
derate), its setup (about 24 ps), 21 ps of uncertainty and the derate on
unshared clock leave 520 to 550 ps of logic per stage. Multipliers take
two stages, each memory output is registered in the cycle it appears
(240 ps access with derate), and the NCO phase accumulator closes in one
cycle.

Hold buffers must stay under 7% of the standard-cell area. The budget is
split into macro inputs (3%), shift paths (2%), the clk_core and clk_cfg
boundary (0.5%) and margin (1.5%).

At three lanes a round can span two symbols that lie in different ring
macros, and the ring must serve two reads a cycle. The RTL rejects
``LANES`` other than 1 and 2 at elaboration.

11. Power
=========

The standby budget pays for DRX capture, in which the block waits with
its ring armed and takes one sample every 32.55 ns. Power is judged at
TT on the routed netlist with extracted parasitics, with the activity of
the testbench's ``workload`` run in two windows. The capture window runs
from the arm command to the last sample of the burst (468 ns to
150,470 ns) and the replay window from the replay's start to its end
(150,470 ns to 178,930 ns). Memory power comes from their typical-only
Liberty views and is an estimate.

Release 1.1 drew 7.96 mW in capture in its breakdown run, of which the
memories took 6.39 mW; its integration notes give 7.94 mW, from a report
written before its last netlist change. The goals below count from the
notes' figures. The table gives the main classes from the breakdown run
(``make power-breakdown``, run record of 2026-12-23).

===============================================  ===========
Class in DRX capture, release 1.1                Power (uW)
===============================================  ===========
Memory leakage, 38 memories                      4,898
Ring memory clock pins, 18 memories              1,487
clk_cfg register clock pins, 385 flip-flops      353
clk_cfg tree                                     181
Always-on branch tree and its flip-flops         315
clk_dmd tree and its flip-flops                  398
Standard-cell leakage                            129
Other logic                                      207
===============================================  ===========

Memory leakage is fixed by the memories, so release 1.2 takes the
clock pins of idle ring memories and idle clk_cfg banks (section 7.5)
and the leakage of cells with setup slack to spare, which a stage after
routing moves to a higher threshold flavour of the same footprint. The
goals of release 1.2 are listed below.

===============================================  ===========  ==========
Figure, at TT                                    Release 1.1  Goal
===============================================  ===========  ==========
Cells and memories in DRX capture                7.94 mW      6.35 mW
Standard cells in DRX capture                    1.55 mW      1.24 mW
Capture against replay, standard cells           2.7%         15%
Workload power of the sign-off command           106.54 mW    106.54 mW
===============================================  ===========  ==========

The clk_dmd side of the hand-off runs with the demodulator's clock and is
not gated in release 1.2.
