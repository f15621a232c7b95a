.. ===========================================================================
.. 2026-12-23-vt-recovery.rst : threshold recovery on the 1.1 layout
.. ===========================================================================

====================================
Threshold recovery on the 1.1 layout
====================================

1. Stage
========

The stage ``flow/vt_recover.tcl`` runs on the repaired, routed database
and moves combinational cells with setup slack to spare at SS up one
threshold flavour at a time (SL to L to R) within the same footprint. A
cell moves only if every path through it keeps the setup margin at SS in
both modes. Cells are taken in batches of falling slack, each batch is
timed again, and the members of a batch on paths below the margin go back,
the worst half at a time. Hold is then timed at FF and at SS, one corner a
session, and every swapped cell on a path short of the hold margin goes
back to its own flavour. Every corner is timed before and after, and the
stage fails if a worst slack falls by more than its margin.

The flavours of a cell differ only in their implant layers (SLVTN, LVTN,
RVTN and the P ones), and their pins and obstructions on routing and cut
layers match, so no wire is touched. The DEF of the swapped database
differs from that of its input in the 20,363 cell masters alone.

Flip-flops, latches, clock gates, the clock controller's cells, cells on
any clock net and dont_touch cells are kept out. A flip-flop's clock pin
loads the tree with 0.56, 0.54 and 0.52 fF on SDFHx1 from SL to R, and its
scan input's hold time at FF rises by up to 9 ps from SL to R, on chain
hops with 7 ps of hold slack.

2. Results
==========

The stage ran on the routed and filled 1.1 database
(``build/pwe_eco/final/pwe.odb``) with a setup margin of 10 ps and a hold
margin of 5 ps, at four threads, in 3 minutes 24 seconds. Of 32,429
candidates, 20,363 cells moved, and no hold check undid a swap. The slack
before and after the stage is given in the following table.

======  ======  =====  ===========  ==========
Mode    Corner  Check  Before (ps)  After (ps)
======  ======  =====  ===========  ==========
func    SS      setup  18.27        10.01
func    SS      hold   23.28        22.97
func    TT      setup  90.11        82.83
func    TT      hold   14.95        14.66
func    FF      setup  115.95       111.76
func    FF      hold   7.08         7.08
shift   SS      setup  642.70       642.70
shift   SS      hold   22.57        21.45
shift   TT      setup  664.61       664.61
shift   TT      hold   14.95        14.66
shift   FF      setup  676.92       676.92
shift   FF      hold   6.88         6.88
======  ======  =====  ===========  ==========

The power in functional mode, at the timer's default activity, is given in
the following table. Standard-cell leakage is the sum of the sequential,
combinational and clock groups, and the memories' 4.9 mW of leakage at TT
is unchanged.

======  ==========================  ===========  ==========  ======
Corner  Power                       Before (uW)  After (uW)  Change
======  ==========================  ===========  ==========  ======
TT      standard-cell leakage       106.4        67.5        -36.5%
TT      total                       194,650      192,650     -1.0%
SS      standard-cell leakage       785.1        521.4       -33.6%
SS      total                       174,240      170,740     -2.0%
======  ==========================  ===========  ==========  ======

The cell count by flavour went from 6,670 SL, 27,250 L and 58,329 R to
3,774 SL, 11,315 L and 77,160 R. The moves were 1,532 from SL to L, 1,364
from SL to R and 17,467 from L to R.

3. Checks
=========

The stage was seen to fail on bad inputs. A missing parasitics file and
constraints without clocks each stopped it at its first timing step, and
swaps made with a setup margin of -30 ps took SS setup to -29.90 ps, which
the report step failed as a fall of more than 10 ps at SS, TT and FF. A
copy of the L cell library with one pin of INVx1 moved by 0.018 um had
that cell refused while INVx2 still moved. Hold undo with a 30 ps margin
at FF took 35 swaps back.

On the input database, worst slack at FF timed with SS loaded in the same
session equalled that of FF alone in both modes, so no mixing of the divided clock's latency
showed in the worst paths. The stage still times each corner alone.

The activity-driven power of the idle capture and sign-off's own timing of
the swapped database were not run. The extracted parasitics of one rule set
serve every corner, as in the views.
