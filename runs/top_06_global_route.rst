.. ======================================================================
.. top_06_global_route.rst    Global and detailed route of the top
.. ======================================================================

======================================
Top run 6: global route after the tree
======================================

Clock-tree database of top run 5 (tree 5), ``make top-route
NUM_CORES=8``: ``flow/gorai_dms/grt.tcl`` with M2 to M5 derated by 0.25
and M6 and M7 by 0.05, ten congestion rounds and overflow allowed.

Congestion
==========

The router's resource table gives M6 1.72M tracks and M7 2.76M at the
same 64 nm pitch. With the whole power grid removed from a copy of the
placed database, M6 still had only 1.85M against M7's 2.90M, and the
tile's abstract has no obstruction above M5, so the reduction does not
come from the grid or the tiles. Its cause was not found. The overflow
that remains is on M6 over the last two tiles of the north row, next to
the spine (``doc/images/gorai_dms_congestion_M6.png``)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M6      1400261    550160   39.29%      5 / 0 / 9257
    M7      2439245    280193   11.49%      1 / 3 / 62
    north row: busiest M6 cut at x = 293.0 um, 2255 of 2146 tracks (105%)
    south row: busiest M6 cut at x = 310.6 um, 2132 of 2164 tracks (99%)

The collector comb of top run 4 took the M6 overflow of the placed
design from 23,795 to 13,804 in five rounds; the ten rounds here left
9,257.

Timing
======

=================  ===========  ===========  ===========
stage              setup SS     hold SS      hold FF
=================  ===========  ===========  ===========
clock tree         -5.8 ps      +5.6 ps      -0.3 ps
global route       -155.9 ps    -177.6 ps    -243.9 ps
=================  ===========  ===========  ===========

The worst setup path (``u_window/row_word[2][49]`` to
``column_top[19]``) carries 740 ps of logic; its launch clock reaches the
register at 1,021 ps against 800 ps at the tree stage, because two clock
wires of the trunk (``wire6325``, ``delaybuf_52``) take 180 ps each on
their global routes. The clock nets have no routing priority over the
congested M6 bus tracks.

``repair_design`` on global-route parasitics had not ended its first
pass over 40,138 nets after ten minutes and was stopped; the stage now
runs without repair, and timing is left to the routed database.

Not done: a non-default rule or routing priority for the clock trunk,
and a repair of the global-route timing. Both are the next work.

Detailed route
==============

``flow/gorai_dms/route.tcl`` (``detailed_route``, 10 threads) started on
this global route. Its first pass ended with 31,669 violations after 19
minutes (2 h 54 min of CPU, 19.4 GB peak), and its first optimization
pass was at 26,484 at 30%::

    [INFO DRT-0199]   Number of violations = 31669.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 26484 violations.

The run was still in its first optimization pass when this record was
written, and it was stopped with the session, so the top has no routed
database, GDS or whole sign-off run. The congestion over the north row's
east end and the clock trunk's routing are the next work, ahead of any
further detailed route.
