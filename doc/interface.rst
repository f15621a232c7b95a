.. ===========================================================================
.. interface.rst : ports, registers and link behaviour of pwe
.. ===========================================================================

==================================
Embroidery-PWE interface
==================================

1. Ports
========

The block ``pwe`` has the ports below. Budgets count from the mean clock
arrival at the registers, and every input and output has a minimum delay
of 0.

==================  =====  ===  ========  ===========  ===========================================
Port                Width  Dir  Edge      Clock        Function
==================  =====  ===  ========  ===========  ===========================================
``clk_core``        1      in   north                  core clock, 1.41 GHz
``rst_core_n``      1      in   north     async        core reset, active low
``rst_cfg_n``       1      in   north     async        configuration reset, active low
``clk_rx``          1      in   west                   front-end clock, 30.72 MHz
``rst_rx_n``        1      in   west      async        receive reset, active low
``rx_data``         128    in   west      clk_rx       four antennas of 16-bit I and Q
``rx_valid``        1      in   west      clk_rx       sample valid
``rx_last``         1      in   west      clk_rx       last sample of the burst
``clk_dmd``         1      in   east                   demodulator clock, 983.04 MHz
``rst_dmd_n``       1      in   east      async        demodulator reset, active low
``ho_data``         128    out  east      clk_dmd      hand-off word
``ho_valid``        1      out  east      clk_dmd      word valid
``ho_first``        1      out  east      clk_dmd      header word of a message
``ho_last``         1      out  east      clk_dmd      last word of a message
``ho_ready``        1      in   east      clk_dmd      demodulator takes the word
``axi_awaddr``      12     in   north     clk_cfg      write address
``axi_awvalid``     1      in   north     clk_cfg
``axi_awready``     1      out  north     clk_cfg
``axi_wdata``       32     in   north     clk_cfg      write data
``axi_wstrb``       4      in   north     clk_cfg      byte strobes
``axi_wvalid``      1      in   north     clk_cfg
``axi_wready``      1      out  north     clk_cfg
``axi_bresp``       2      out  north     clk_cfg      OKAY (0) or SLVERR (2)
``axi_bvalid``      1      out  north     clk_cfg
``axi_bready``      1      in   north     clk_cfg
``axi_araddr``      12     in   north     clk_cfg      read address
``axi_arvalid``     1      in   north     clk_cfg
``axi_arready``     1      out  north     clk_cfg
``axi_rdata``       32     out  north     clk_cfg      read data
``axi_rresp``       2      out  north     clk_cfg      OKAY (0) or SLVERR (2)
``axi_rvalid``      1      out  north     clk_cfg
``axi_rready``      1      in   north     clk_cfg
``cfg_irq``         1      out  north     clk_cfg      interrupt, active high, level
``cfg_phase``       1      out  north     clk_core     high in the cycle that ends on a rising clk_cfg edge
``clk_scan``        1      in   south                  tester clock, shift mode only
``scan_mode``       1      in   south     static       selects clk_scan on every tree
``scan_en``         1      in   south     static       scan shift enable
``scan_in``         12     in   south     clk_scan     chain inputs
``scan_out``        12     out  south     clk_scan     chain outputs
==================  =====  ===  ========  ===========  ===========================================

The port budgets are 16.3 ns of input delay on ``rx_``, 400 ps of input
and output delay on ``ho_``, 780 ps on ``axi_`` and 40% of the clock on
``cfg_`` and ``scan_``.

2. Sample input
===============

Each rising ``clk_rx`` edge with ``rx_valid`` high delivers one sample
time. Antenna ``a`` lies in ``rx_data[32a+31:32a]``, I in the low 16 bits
and Q in the high 16 bits. ``rx_last`` is read only with ``rx_valid``.
Samples are taken only while capture is armed, and are ignored
otherwise. Capture counts every word whose clk_rx edge follows clk_core
edge 1 after the ``ARM`` write's handshake W, two clk_core cycles before
``ARMED`` rises. Around a receive reset, words are taken as section 6.5
gives.

3. Hand-off link
================

The link is valid and ready on ``clk_dmd``. A word moves on a rising edge
with ``ho_valid`` and ``ho_ready`` high. Once ``ho_valid`` is high, the
word, ``ho_first`` and ``ho_last`` hold until the word is taken. ``ho_ready``
may stay low for any time, and the block then waits without loss.

A message is one header word with ``ho_first`` high, then 612 data words
with ``ho_first`` low, the last of them with ``ho_last`` high. Data word
``w`` (0 to 611) holds antenna ``w div 153`` and tones ``4 (w mod 153) + i``
for ``i = 0 .. 3``, tone ``i`` in bits ``32i+31:32i`` (I low, Q high).
A word with ``ho_first`` high always starts a new message. The
demodulator discards any unfinished message when it sees one.

The header word is laid out as follows.

=========  ==========================================================
Bits       Field
=========  ==========================================================
15:0       marker ``16'h5057``
31:16      occasion number: 1 for the first message after a core reset
47:32      measured delay ``d`` in samples, signed
63:48      window shift of pass 2 in samples, signed
95:64      frequency correction ``dinc``, signed
105:96     cell identity ``N_ID``
111:106    zero
112        ``SATURATED``: the window shift was clamped
127:113    zero
=========  ==========================================================

4. Registers
============

The registers sit behind the AXI4-Lite port on clk_cfg. Addresses are
byte addresses of 32-bit words. A transfer with an address that is not a
multiple of four, or that maps no register, answers SLVERR and changes
nothing; a read then returns zero. Byte strobes are honoured on every
writable register, ``EVENT`` and ``CTRL`` included. Bits not listed read
as zero and ignore writes.

The register map is given below. RW is read-write, RO read-only, W1C
cleared by writing one, and WO reads as zero.

=======  ==============  ====  ==========  =======================================================
Offset   Name            Type  Reset       Fields
=======  ==============  ====  ==========  =======================================================
0x000    ``ID``          RO    0x50570100  block and version
0x004    ``CTRL``        WO    0           bit 0 ``ARM``: arm capture with the current configuration
0x008    ``STATUS``      RO    0           bit 0 ``ARMED``, 1 ``REPLAY``, 2 ``HANDOFF``, 3 ``CORE_RESET``
0x00C    ``EVENT``       W1C   0           bit 0 ``DONE``, 1 ``ARM_BUSY``, 2 ``EARLY_LAST``, 3 ``RX_RESET``,
                                           4 ``BAD_CONFIG``, 5 ``SATURATED``, 6 ``CAPTURED``
0x010    ``IRQ_EN``      RW    0           one enable bit for each ``EVENT`` bit
0x014    ``CELL``        RW    0           9:0 ``N_ID``
0x018    ``NCO_INC``     RW    0           31:0 configured increment
0x01C    ``FILTER``      RW    0x00000203  2:0 ``MU``, 11:8 ``PROD_SHIFT``, 19:16 ``HO_SHIFT``
0x020    ``GUARD``       RW    36          8:0 guard in samples
0x024    ``WIN0``        RW    108         12:0 window start of symbol 0
0x028    ``WIN1``        RW    1204        12:0 window start of symbol 1
0x02C    ``WIN2``        RW    2300        12:0 window start of symbol 2
0x030    ``WIN3``        RW    3396        12:0 window start of symbol 3
0x034    ``REFMAP0``     RW    0x01        1:0 kind, 3:2 ``sp``, 6:4 ``off`` (section 5.5 of the specification)
0x038    ``REFMAP1``     RW    0x03        as above
0x03C    ``REFMAP2``     RW    0x02        as above
0x040    ``REFMAP3``     RW    0x03        as above
0x044    ``SEED0``       RW    0           30:0 QPSK sequence seed of symbol 0
0x048    ``SEED1``       RW    0           as above
0x04C    ``SEED2``       RW    0           as above
0x050    ``SEED3``       RW    0           as above
0x060    ``RES_DELAY``   RO    0           15:0 measured delay ``d``, 31:16 window shift
0x064    ``RES_FREQ``    RO    0           31:0 frequency correction ``dinc``
0x068    ``RES_COUNT``   RO    0           15:0 occasion number of the last message taken
=======  ==============  ====  ==========  =======================================================

The default windows lie 36 samples before the end of each symbol's cyclic
prefix for a burst whose first cyclic prefix begins at burst position 72,
with symbols 1,096 samples apart.

``cfg_irq`` is high while ``EVENT & IRQ_EN`` is not zero. ``EVENT`` bits are
set by the core and stay set until cleared. ``CAPTURED`` is set when
capture ends on a complete burst and the replay starts. ``DONE`` is set
when the demodulator has taken the last word of a message. The take
reaches the core through a two-flop synchronizer, so ``DONE`` is set on
the third or fourth rising clk_core edge after the clk_dmd edge on which
the demodulator takes the word, and the word itself may be presented one
clk_dmd cycle later for the same core timing. A read of ``EVENT`` a fixed
time after the last word may therefore show ``DONE`` only at a later
read, and software that waits for ``DONE`` polls ``EVENT``.

``SATURATED`` is set when the solver finishes, after pass 1 and before
the hand-off starts.

``STATUS.ARMED`` is high while capture is armed, ``STATUS.REPLAY`` from the
start of the replay to the start of the hand-off, and ``STATUS.HANDOFF``
while the hand-off unit sends a message. Between phases a ``STATUS`` read
may show both adjacent bits, never neither.

The ``RES_`` registers read the core's results. ``RES_DELAY`` and
``RES_FREQ`` change only after pass 1, before the ``DONE`` event of the
same occasion, and ``RES_COUNT`` when the last word is taken. A core
reset clears them and a configuration reset leaves them unchanged.

A write to a read-only register answers OKAY and changes nothing.

4.1 Core values in the registers
--------------------------------

Status bits, events and results are made by clk_core registers and read
on clk_cfg. clk_cfg rises with every other rising clk_core edge, the edge
at the end of a clk_core cycle with ``cfg_phase`` high. A value that a
clk_core register takes on clk_core edge N is taken by the clk_cfg
registers on the first rising clk_cfg edge after N, called E below. E is
edge N+1 when ``cfg_phase`` is high in the cycle after N, and edge N+2 when
N is itself a rising clk_cfg edge, because the clk_cfg registers on that
edge still take the value from before N.

The table below gives where each value is taken. A write counts at the
clk_cfg edge on which its handshake completes. A read counts at its
address handshake (``axi_arvalid`` and ``axi_arready`` high).

=================================  ================================  ===============================================
Value                              Taken on clk_cfg by               Seen at the port
=================================  ================================  ===============================================
``STATUS`` bits, ``RES_DELAY``,    the read data register, on the    by a read with its handshake on E or later
``RES_FREQ``, ``RES_COUNT``        handshake of a read
``EVENT`` bits                     ``EVENT``, on E                   by a read with its handshake after E; a clear
                                                                     with its handshake on E or earlier leaves the
                                                                     bit set
``cfg_irq``                        its output register, on E         high from E, so the master samples it high on
                                                                     the clk_cfg edge after E
=================================  ================================  ===============================================

The core holds every event strobe for two clk_core cycles, from N to N+2,
so that exactly one clk_cfg edge (E) takes it. Because ``EVENT`` is itself
a clk_cfg register, a read shows an event one clk_cfg edge after a status
bit or result that the core changes on the same clk_core edge. The first
clk_cfg edge that samples ``cfg_irq`` high is also the first on which a
read of ``EVENT`` shows the event. ``cfg_irq`` follows a write of ``IRQ_EN``
or a clear of ``EVENT`` on the handshake edge of that write.

The edges that follow for the master are given below. W is the clk_cfg
edge of an ``ARM`` write's handshake, and R the clk_rx edge that takes a
word with ``rx_last``.

==========================  ========================================  ===================================
Case                        Core edge                                 First read that shows it
==========================  ========================================  ===================================
``ARM`` refused,            event on clk_core edge 2 after W, which   ``EVENT`` read on W+3; ``cfg_irq``
``ARM_BUSY`` or             is clk_cfg edge W+1                       rises on W+2
``BAD_CONFIG``
``ARM`` accepted            ``ARMED`` on clk_core edge 3 after W      ``STATUS`` read on W+2
``EARLY_LAST``              event on edge N, the second rising        ``EVENT`` read after E; ``STATUS``
                            clk_core edge after R or the third when   shows ``ARMED`` low from the first
                            R falls in the setup window of the        clk_cfg edge after N+1
                            first; ``ARMED`` falls on N+1
``CAPTURED``                event on edge N as for ``EARLY_LAST``;    ``EVENT`` read after E; ``STATUS``
                            ``ARMED`` falls and ``REPLAY`` rises on   shows the change from the first
                            N+1                                       clk_cfg edge after N+1
``DONE``                    ``HANDOFF`` falls and ``RES_COUNT`` and   ``STATUS`` and ``RES_COUNT`` read
                            ``DONE`` change on one clk_core edge N    on E, ``EVENT`` read after E
==========================  ========================================  ===================================

The arm command is a clk_cfg register set on W. The core takes it
through a two-flop synchronizer on clk_core edges 1 and 2 after W and acts
on edge 2, which is clk_cfg edge W+1, so a refused arm's event is taken on
W+2. An accepted arm sets ``ARMED`` one clk_core cycle later, on edge 3,
which lies between clk_cfg edges W+1 and W+2. A ``STATUS`` read therefore
shows the arm four clk_core edges after W and a refused arm's event six
clk_core edges after W.

A ``STATUS`` read on E can show the block idle while ``EVENT`` does not
yet show the event that ended the occasion. This holds for ``DONE``
always, and for ``EARLY_LAST`` when N is a rising clk_cfg edge. Software
that polls ``STATUS`` until the block is idle must read ``EVENT`` on a
later clk_cfg edge than that of the first idle ``STATUS`` read to be sure
to see the event.

5. Ordering and collisions
==========================

The outcome where requests meet on one address or resource is given
below.

* A write and a read of one register accepted in the same clk_cfg cycle:
  the read returns the value from before the write.
* A write that clears an ``EVENT`` bit in the cycle in which the core sets
  it: the bit stays set.
* ``ARM`` while a capture, replay or hand-off is in progress: ignored, and
  ``ARM_BUSY`` is set. The running occasion continues unchanged.
* ``ARM`` with a configuration that fails the checks: ignored, and
  ``BAD_CONFIG`` is set. A busy ``ARM`` sets ``ARM_BUSY`` alone; the
  configuration is checked only when the block is idle.
* ``ARM`` acted on within one clk_core cycle of the end of an occasion:
  accepted, or refused with ``ARM_BUSY``.
* ``rx_last`` on the first word after arming, or on any word before the
  4,608th: capture ends with ``EARLY_LAST`` and no replay starts. The
  block is idle and can be armed again.
* ``rx_last`` on the 4,608th word or later: the replay starts.
* ``rx_valid`` while capture is not armed: the sample is ignored.
* Configuration writes during a capture or replay: taken by the register
  block, and used from the next ``ARM`` on. The running occasion uses the
  copy made at its arm.
* ``ho_ready`` low for any time: the block holds the presented word and
  stalls the hand-off. The replay is complete by then, so nothing is lost.
* AXI4-Lite write address and write data are accepted together. A read
  and a write may be accepted in the same cycle. The port holds at most
  one outstanding write response and one read response. Each response is
  valid from the clk_cfg edge after its handshake.

6. Resets
=========

Each clock domain has its own active-low reset input. ``rst_rx_n`` and
``rst_dmd_n`` act at once and are released through two flip-flops on their
own clocks. ``rst_core_n`` and ``rst_cfg_n`` are first synchronized on the
ungated clk_core, because clk_core and clk_cfg exchange the arm command,
the configuration, status and events over timed paths. Before either of
these two resets acts inside the block, the other domain stops taking
commands from the domain that goes into reset and isolates the signals
that come from it. No flip-flop then samples a signal that the reset
changes, and no configuration copy is taken from registers that are being
reset. The isolation is lifted one clk_core cycle after the synchronized
release. For a core reset this includes the clk_dmd side of the hand-off,
which is asynchronous and takes the isolation through a synchronizer of
its own, in up to three clk_dmd cycles; the core logic is therefore reset
six clk_core cycles after that isolation starts (release 1.1; in release
1.0 the core reset reached the clk_dmd side with no isolation, see
section 6.5).

No port accepts a transfer while the logic behind it is in reset:
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the
clk_cfg port logic is in reset, and ``ho_valid`` is low while the clk_dmd
logic is in reset.

6.1 Reset pulse
---------------

``rst_core_n`` and ``rst_cfg_n`` must each be held low for at least four
clk_core cycles while clk_core runs, at power-on as well. The block asserts
them inside only after synchronizing them: ``rst_cfg_n`` at the third
rising clk_core edge after the fall and ``rst_core_n`` at the ninth, or one
edge later when the input falls close to an edge.
A shorter pulse, or one while clk_core is stopped, can be missed or take
effect in part. Every clk_cfg flip-flop takes the reset through its
asynchronous reset pin, from the input or from the clk_core side, so a
configuration reset takes effect although it stops the divider and with
it clk_cfg.

6.2 Sequence
------------

The steps of the two synchronized resets are listed below. Edge ``n`` is
the ``n``-th rising clk_core edge after the reset input changes. When the
input changes within the setup and hold window of edge 1, every step from
edge 2 on comes one edge later.

=======  ============================================  ============================================
Edge     ``rst_core_n`` falls                          ``rst_cfg_n`` falls
=======  ============================================  ============================================
at once  no effect                                     port logic, ``EVENT`` and ``cfg_irq`` reset,
                                                       ``cfg_phase`` low
2        request synchronized, the clk_cfg side        request synchronized, the core takes no arm
         isolates the core                             command
3        the clk_dmd side of the hand-off starts to    configuration registers in reset, last
         isolate the core; it takes no new word from   rising clk_cfg edge
         the third rising clk_dmd edge after this on
9        core logic in reset
=======  ============================================  ============================================

The release follows the steps below, with edges counted from the rise of
the input.

=======  ============================================  ============================================
Edge     ``rst_core_n`` rises                          ``rst_cfg_n`` rises
=======  ============================================  ============================================
2        release synchronized
4                                                      release synchronized
6                                                      first rising clk_cfg edge
7                                                      configuration registers released
8                                                      isolation lifted, the core takes arm
                                                       commands again
11       core logic released
12       isolation lifted on the clk_cfg side; the
         clk_dmd side of the hand-off takes words
         again from the third rising clk_dmd edge
         after this on
=======  ============================================  ============================================

In release 1.0 the core logic was reset at edge 3 of the fall and released
at edge 5 of the rise, and the isolation was lifted at edge 6; the six
edges between the isolation of the clk_dmd side and the reset are new in
release 1.1.

clk_cfg has no rising edge after edge 3 of the fall until edge 6 of the
release, and ``cfg_phase`` is low from the fall until the clk_core cycle
that ends on edge 6 of the release, in which it is high. The
configuration registers thus see one clk_cfg edge while still in reset.

6.3 AXI4-Lite port in a core reset
----------------------------------

The port keeps working through a core reset. While the clk_cfg side
isolates the core, an accepted transfer is answered as follows:

* a write of ``CTRL`` answers SLVERR and arms nothing;
* ``STATUS`` reads ``0x00000008`` (``CORE_RESET`` alone);
* ``RES_DELAY``, ``RES_FREQ`` and ``RES_COUNT`` read zero;
* every other register is read and written as usual and answers OKAY.

The core sets no ``EVENT`` bit during the isolation, and ``cfg_irq``
follows the bits already set. The edges at which a transfer sees the
isolation are given below. Edge ``k`` is the ``k``-th rising clk_cfg edge
after the change of ``rst_core_n``, and a transfer counts at the edge on
which its handshake completes.

=====================================================  =============
Transfer accepted                                      Sees
=====================================================  =============
before ``rst_core_n`` falls                            the core
at edge 1 or 2 after the fall                          either
from edge 3 after the fall to edge 5 after the rise    the isolation
at edge 6 or 7 after the rise                          either
from edge 8 after the rise on                          the core
=====================================================  =============

In release 1.0 the isolation ended three clk_cfg edges earlier: either at
edges 3 and 4 after the rise, the core from edge 5 on.

In the first clk_cfg cycle after ``rst_core_n`` rises the master
therefore still sees the core in reset: a write of ``CTRL`` answers SLVERR
and ``STATUS`` reads ``0x00000008``. A ``CTRL`` write answered OKAY before
the isolation can arm capture, and the core reset then ends that capture,
so the core is idle after every core reset. A core event raised at edge 1
of the fall or later can be lost.

6.4 AXI4-Lite port in a configuration reset
-------------------------------------------

When ``rst_cfg_n`` falls, the port logic is reset at once: ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``, ``cfg_irq``
and ``cfg_phase`` fall. A response that the master has not taken is
dropped. A transfer whose handshake meets the fall of ``rst_cfg_n`` may or
may not take effect, since the master is reset by the same input.
``EVENT``, ``IRQ_EN`` and the configuration registers return to their reset
values.

After the rise, rising clk_cfg edges are counted from the restart at edge
6, which is clk_cfg edge 1. The ready outputs stay low through clk_cfg edge
4, and a transfer that the master presents from the start is accepted at
clk_cfg edge 5. A write then answers OKAY, and a read returns the reset
value of a read-write register.

6.5 Effect of each reset
------------------------

A reset of one domain alone has the effects below.

* ``rst_core_n``: capture, replay and hand-off stop and return to idle. The
  hand-off FIFO is emptied on both sides. A word that the clk_dmd side
  already presents stays until it is taken, and the clk_dmd side loads no
  new word from the isolation on (section 6.2), so words that the core
  writes up to the reset are dropped. The next message starts with a
  header. This holds while clk_dmd runs through the core reset with a
  period of at most 1.16 ns, so that its synchronizer takes the isolation
  within the six clk_core cycles before the reset, or while clk_dmd is
  stopped from before the reset until after its release. In release 1.0 the reset cleared the clk_dmd read pointers with
  no isolation; their unequal clearing could load a stale word at a
  clk_dmd edge, seen as a data word outside a message on the routed 1.0
  layout with slow-corner delays. The registers keep their values, and the ``RES_`` registers
  read zero from then on.
* ``rst_cfg_n``: the read-write registers and ``EVENT`` return to their
  reset values and ``cfg_irq`` falls. The divider stops, so clk_cfg and
  ``cfg_phase`` stop until the reset is released. A running capture and
  replay continue with the configuration copied at their arm, and the
  events that they raise while the clk_cfg logic is in reset are lost.
* ``rst_rx_n``: a word on the first clk_rx edge after the fall may still
  be taken, and no later one. The sample register keeps its last word. If
  capture is armed it ends with ``RX_RESET`` and no replay starts. A receive reset
  that falls within two clk_core cycles after the clk_rx edge of the word
  with ``rx_last``, or a word with ``rx_last`` on the first clk_rx edge
  after the fall, either ends capture with ``RX_RESET`` or leaves the
  replay to start; exactly one of ``RX_RESET`` and ``CAPTURED`` is set. An
  ``ARM`` while the receive reset or its release is under way is accepted
  and ends at once with ``RX_RESET``. Words are taken again from the fifth
  clk_rx edge after ``rst_rx_n`` rises, or the sixth where the release
  falls in the setup window of the first.
* ``rst_dmd_n``: the clk_dmd side of the FIFO and the output register
  clear and ``ho_valid`` falls, within 300 ps of ``rst_dmd_n`` at the
  ports (a path from port to port through one gate), and stays low until
  the clk_dmd logic has left reset, whatever the length of the pulse. The
  core side empties its side of the FIFO and, if a message was in
  progress, sends it again from the header once the reset has been
  released. A reset within one clk_core cycle after the last word is
  taken may send the message again; ``DONE`` is set once.

6.6 Shift mode
--------------

While ``scan_mode`` is high no memory is read or written, whatever the
scan chains hold, because the memory wrappers keep every chip, read and
write enable low. Each memory therefore keeps the contents that it had
when shift mode began, and the read data at its output stays the last
word that it read. The four resets that must follow shift mode (section
6.1 for their pulse) do not clear the memories. After them the block
treats every memory word as it does after power-on. The ring, the
channel store and the hand-off read only words that the block has
written since the resets. The FFT delay lines read unwritten entries in
the first frame after a reset, and the FFT marks those outputs invalid,
so no word left from before shift mode reaches a port. ``scan_mode``
changes only while every clock port is low, so no memory access can fall
in the cycle in which it changes. An edge on a functional clock between
the exit from shift mode and the four resets can write a memory with
whatever the registers hold, which the resets do not undo.
