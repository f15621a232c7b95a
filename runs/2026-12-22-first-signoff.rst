.. ===========================================================================
.. 2026-12-22-first-signoff.rst : first whole sign-off run of pwe
.. ===========================================================================

=============================
First whole sign-off run
=============================

The sign-off command ran on the routed one-lane layout of commit
``b31eab9``, with the scan scripts of commit ``88782e2`` already in the
work tree (``signoff run signoff/pwe.toml``, 22 minutes). It returned
SIGNOFF FAIL with 22 checks passed and seven failed.

The main figures of the run are listed below.

==============================  ===========  ===================
Figure                          Value        Limit
==============================  ===========  ===================
Setup slack, func, SS           +8.1 ps      0
Hold slack, func, FF            +6.8 ps      0
Hold slack, shift, SS           -126.2 ps    0
Placed cells                    92,089
Cell area                       13,640 um2
Utilisation                     66.4%
Static drop                     1.66%        3%
Lines and branches covered      98.6%        90%
Mutants caught                  86.7%, 80%   85%, 70%
Warm-up latency                 30,196 ns    35,000 ns
Router violations, DRC, LVS     0, 0, pass
==============================  ===========  ===================

The failing lines and the diagnosis of each are listed below.

``slack``: ``hold/shift/SS: -0.12623 ns, u_handoff.last_taken to
u_handoff.u_status_sync.sync_stage1[1]; 211 of 29886 endpoints miss``. In
shift mode clk_scan drives every tree, so the crossings between trees,
which are false in functional mode, and the chain links between trees
become real hold paths. The flow had repaired hold with the functional
constraints only. A session with the shift constraints alone now repairs
hold after the clock tree (``flow/shift_hold.tcl``).

``electrical``: five pins of one net over the 320 ps slew limit, and two
input ports (``ho_ready``, ``rst_rx_n``) with no buffer. Repair had taken
the two port buffers away. Placement and tree repair now keep a 20% slew
and capacitance margin, and the tree stage buffers every input port that
meets logic directly.

``equiv``, ``rtl``: the scan chains stitched after synthesis were not yet
declared under ``[[inserted]]``. The RTL comparison also showed 114 inputs
of one channel-store macro differing from the RTL. The memory clock step
had copied a leaf inverter onto that macro's clock pin and inverted its
clock. The step now chooses a buffer or an inverter by the parity of the
repeaters it parallels, and keeps it from repair.

``structure``: the three lockup latches were not listed under ``[[allow]]``.

``crossings``: 3,466 crossings had no entry. They are now listed by
scheme: the reset synchronizers, the sample toggle and the hand-off FIFO's
Gray pointers as synchronizers, the sample register and the FIFO words as
qualified data. The core reset that empties the clk_dmd side of the FIFO
now passes its own reset synchronizer.

``record``: ``runs/signoff.csv`` did not exist yet.

The mutant run left eight survivors, among them a lost reset of
``u_regs.port_open`` and an inverted ``u_capture.sample_last`` in the
clk_rx sample register. Both bars were met. The survivors still need
better tests, and the README lists them as open.
