.. ======================================================================
.. top_01_first_placement.rst    First placement and global route of the top
.. ======================================================================

===================================================
Top run 1: first placement and global route
===================================================

RTL of the first top synthesis (before the flip-flop reduction), a tile
abstract of 46.0 x 110.16 um standing in for the tile (the real views did
not exist yet), ``flow/gorai_dms`` stages run one by one, 6 threads.

The outline was 305.4 x 230.6 um (1.32:1). Fenced regions: hub 53.8%,
stage-1 strip 52.1%, collector column 53.9%. Channels 4.10 um between
tiles and 10.20 um in the spine.

Placement stopped at ``check_placement`` (DPL-0004): 6,882 taps and
endcaps stood under the placement blockages. The figures below come from
the database written just before that check.

==========================  ===================  ===================
figure                      placed               global route
==========================  ===================  ===================
setup WNS at SS             -44.8 ps             -335.4 ps
setup TNS at SS             -1,063.7 ps          -14,322.8 ps
hold WNS                    -7.7 ps              -6.9 ps
overflow                                         119,497 (M6 73,389)
==========================  ===================  ===================

The congestion report of the global route::

    north row: busiest M6 cut at x = 256.5 um, 1958 of 1701 tracks (115%)
    south row: busiest M6 cut at x = 251.4 um, 1984 of 1728 tracks (115%)
    M6 over the tiles: 1120105 of 1107567 tracks used (101%), overflow 68590
    M7 over the tiles: 435213 of 1107645 tracks used (39%), overflow 33

The plan expected about 62% at the busiest cut. M2 and M4 are blocked by
the tiles, so every horizontal top wire over a tile rides M6, while M7
stays at 39%. ``scan_en`` reached the router as one unbuffered net of
6,776 pins, because repair skips nets under case analysis. Both need
work before detailed routing: a buffer tree for ``scan_en``, and the
count of nets at the busiest cut against the plan's 795.

Fixes that followed: taps only inside the fences, strips and pin
channels (DPL-0004); the tile outline made taller (tile run 4), which
gives each row 138 um of M6 tracks instead of 110; and the top's own
flip-flops cut from 8,936 to 5,684 so that four ``core_clk`` chains stay
within 1,500 flip-flops (run 1 stitched four chains of 1,653).
