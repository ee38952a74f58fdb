.. ======================================================================
.. tile_07_scan_enable.rst    Tile run 7, scan_en timed in shift mode
.. ======================================================================

==========================================
Tile run 7: scan_en timed in shift mode
==========================================

1. Cause
========

Both tile SDCs held ``scan_en`` by case analysis, at 0 in the functional
mode and at 1 in the shift mode. No mode had a transition on it, so its
40% input budget never applied and no setup or hold check reached the SE
pin of a scan flip-flop (2,853) or the test enable of a clock gate (46).
The tile's views were written with the functional SDC and carried no
arc on ``scan_en`` either, so the top's shift mode could not time the
net into the tiles.

2. Change
=========

Commit 79fcacd leaves ``scan_en`` free in ``dms_tile_shift.sdc``, and
``abstract.tcl`` frees it before ``write_timing_model``, so that each
corner's view carries its setup and hold arcs. The flow stages were not
changed: placement, the tree stage and global route already free
``scan_en`` for electrical and hold repair. The functional SDC's comment
now says that ``scan_en`` = 0 holds the clock gates' test enables low.

A slow view written from the same final database with the pin held
(``abstract.tcl`` without the new line, by hand) differs from the new one
only in these two arcs:

==============  ======================  ======================
corner          hold (rise / fall)      setup (rise / fall)
==============  ======================  ======================
SS              158.5 / 162.4 ps        1,133.3 / 1,171.2 ps
FF              110.4 ps (rise)         629.5 ps (rise)
==============  ======================  ======================

3. Build
========

The machine had been replaced and the build folder was empty, so the
tile was built from synthesis to its views (``make -j3 tile-views
top-synth``, 8 threads a stage) beside a CI trial and the top's first
stages. It took 135 minutes, of which detailed route 57 (9,323 to 0
violations in 8 passes) and the ECO 44 (9,396 to 0 in 8 passes).

4. Results
==========

``signoff run signoff/dms_tile.toml --record`` (signoff 1.6d) ends
SIGNOFF PASS dms_tile, 26 checks passed. The run before it, without
``--record``, failed only on ``record``: ``exceptions`` fell from 2 to 1
(the case analysis is gone from shift mode) and ``timed_endpoints`` rose
from 11,892 to 14,791 (the 2,853 SE pins and 46 test enables), as the
change intends. The functional figures below equal tile run 6's.

==========================  =================  =================
item                        tile run 6         tile run 7
==========================  =================  =================
setup, func, SS             +7.8 ps            +7.8 ps
hold, func, FF              +6.5 ps            +6.5 ps
setup, shift, SS            not timed          +4,428.1 ps
                                               (scan_en to a clock
                                               gate's SE)
timed endpoints             11,892             14,791
cell area                   5,206.5 um2        5,206.5 um2
power, workload             4.49 mW            4.49 mW
IR VDD / VSS                0.125% / 0.125%    0.125% / 0.125%
==========================  =================  =================

``scripts/scan_enable_report.tcl`` on the final database with the
sign-off's SPEF (SS and FF) lists every endpoint that ``scan_en``
reaches in shift mode (``build/checks/scan_enable/dms_tile.log``):

==========  ============  =================  =================
endpoints   count         hold, worst        setup, worst
==========  ============  =================  =================
SE pins     2,853         +18.1 ps (FF)      +4,458.2 ps (SS)
test        46            +161.2 ps (FF)     +4,427.6 ps (SS)
enables
==========  ============  =================  =================

The 1,133 ps setup arc at SS reflects the tile's own ``scan_en`` tree,
which repair builds for slew and wire length alone. It leaves more than
4 ns of the 10 ns shift period.
