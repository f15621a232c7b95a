.. ===========================================================================
.. 2026-12-22-memory-pin-column.rst : router markers at a register-file column
.. ===========================================================================

============================================
Router markers at a register-file pin column
============================================

1. Failure
==========

The first routes of the trial netlist ended with 1,359 markers and unrouted
nets. Of these, 1,334 lay at x = 206.1 um, the west-facing pin edge of the
register-file column that faces the lane logic (origin x = 206.118, orientations
R0 and MX). The router named the places as pins hemmed in by obstructions or
supply wires.

::

   Violations left: 680 Metal Spacing on M4, 290 Short on M4, 239 Lef58EolKeepOut on M4, ...
     32 at ( 206.10 211.78 ) - ( 206.22 213.11 ): pins or wires hemmed in by obstructions or supply wires
   Error: detail_route.tcl, 79 Design has unrouted nets.

2. Diagnosis
============

A register file has its signal pins on M4 at the west edge, 0.024 um wide and
0.144 um apart, and its M4 supply rails start 0.048 um inside the edge. Access
to a pin is by a via from M5, so the place of the nearest M5 track within the
pin decides whether the via's M4 landing clears the rails. The other west-facing
column (x = 231.066) routed without a marker. The two columns differ only in
their phase against the M5 tracks (pitch 0.048 um, offset 0.012 um).

One run merged the tie cells of the write-mask pins into one net a macro, in
case their separate nets crowded the column. It changed nothing (1,432 markers),
and timing repair split the merged nets again (1,008 tie cells added back), so
the merge was dropped.

3. Experiment
=============

The four macros of the column were moved in x on the placed database, and the
flow was run again from the clock tree. The results are listed below, with the
column's site index k counted from the core origin (site width 0.054 um).

============  ===========  =========  ===============  ========
Origin x      x mod 0.048  k mod 8    Router markers   Routed
============  ===========  =========  ===============  ========
206.118       0.006        1          1,359            no
206.112       0.000        off site   1,348            no
206.136       0.024        off site   3 and 31         yes
206.154       0.042        off site   0                yes
231.066       0.042        7          0                yes
============  ===========  =========  ===============  ========

4. Fix
======

A west-facing register file routes when its origin is at x mod 0.048 = 0.042 um,
which on the site grid is a site index k with k mod 8 = 7. The floorplan script
places the column at k mod 8 = 1. It has to choose the next site with
k mod 8 = 7 for west-facing register files (a move of at most 0.378 um). Until
then the stub runs below use a database with the column moved by hand, and a
full run of the repository's flow on this floorplan stops in detailed routing.
East-facing columns (MY, R180) routed in every run and were not varied.
