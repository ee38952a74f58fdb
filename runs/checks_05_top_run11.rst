.. ======================================================================
.. checks_05_top_run11.rst    Own checks on top run 11
.. ======================================================================

=============================================
Checks run 5: own checks on the top of run 11
=============================================

``make -k checks xprop clock-report CHECK_THREADS=3`` on the final
databases of tile run 5 and top run 11 (written from its routed database,
no ECO), with the SPEF of both levels' sign-off runs (top run 11, section
6). The make exited 2, because the targets step found misses; every step
ran to its end. The figures below are copied from the steps' output.

- Scan shift: ``SCAN SHIFT PASS``, all 21 chains of the final top
  netlist, the tiles' chains included.
- Four-state run: ``xprop: PASS`` (487 idle cycles, 0 errors).
- Tile n-wells: ``PASS 2032 untapped n-wells, all the tiles' own
  (8 x 254)``.
- Clock report: ``core_clk`` 5,732 sinks, 1,012.6 to 1,357.4 ps at SS and
  690.2 to 991.6 ps at FF at the registers, the same figures as checks
  run 3 gave on top run 10.

Flat timing (ps):

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +8.5     -128.9   -94.0    +131.5   +201.7   +159.9
setup TNS                   0        -1,685.9 -6,516.3 0        0        0
hold WNS                    +26.8    -75.4    -75.4    +7.2     -39.8    -39.8
hold TNS                    0        -4,894.7 -4,894.7 0        -12,386  -12,377
setup, data out of a tile   --       -128.9   -93.5    --       +379.0   +393.6
setup, data into a tile     --       +128.2   +81.6    --       +431.5   +401.8
hold, data out of a tile    --       +243.3   +202.5   --       +80.7    +59.9
hold, data into a tile      --       +24.9    +21.4    --       +10.6    +10.3
setup, scan into a tile     --       +98.6    -26.5    --       +201.7   +159.9
setup, scan out of a tile   --       -64.8    +27.0    --       +231.5   +248.4
==========================  =======  =======  =======  =======  =======  =======

The hold misses are the top's own in both sessions (no ECO on this
database). Scan into a tile's first flip-flop misses setup by 26.5 ps
flat at SS against +98.6 ps on the views; as in checks runs 3 and 4, the
flat session's mean clock arrival takes in the tiles' registers, so port
paths are not comparable.

Targets::

    MISS tile_utilization                 61.2 %  (at most 58.0)
    MISS fence_hub_utilization            65.3 %  (at most 54.0)  4344 um2 of cells in 6657 um2
    MISS fence_west_stage_utilization     83.1 %  (at most 54.0)  203 um2 of cells in 244 um2
    MISS fence_collector_utilization      58.2 %  (at most 54.0)  616 um2 of cells in 1059 um2
    PASS tile_channel_width               10.2 um (at most 12.0)
    PASS top_slvt_share                   14.9 %  (at most 35.0)  6062 of 40721 cells of the top's own
    PASS total_slvt_share                  1.9 %  (at most 35.0)  6742 of 362681 cells
    VDD         0.10    2.13    2.23  at most 2.4  PASS
    VSS         0.11    2.19    2.29  at most 2.4  PASS
