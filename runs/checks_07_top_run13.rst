.. ======================================================================
.. checks_07_top_run13.rst    Own checks on top run 13
.. ======================================================================

=============================================
Checks run 7: own checks on the top of run 13
=============================================

``make -k checks xprop clock-report`` in the clean clone of top run 13
(commit 6c55f34), on the final databases of tile run 6 and top run 13,
with the SPEF of both levels' sign-off runs from the same make. The make
exited 2, because the targets step found misses; every step ran to its
end. The figures below are copied from the steps' output.

- Scan shift: ``SCAN SHIFT PASS``, all 21 chains of the final top
  netlist, the tiles' chains included.
- Four-state run: ``xprop: PASS`` (487 idle cycles, 0 errors).
- Tile n-wells: ``PASS 2032 untapped n-wells, all the tiles' own
  (8 x 254)``.
- Clock report: ``core_clk`` 5,732 sinks, 821.0 to 1,126.6 ps at SS
  (197.9 ps skew in the script's count) and 497.6 to 775.4 ps at FF at
  the registers; the tile's tree 304.5 to 394.4 ps at SS.

Flat timing (ps):

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +7.8     -15.0    -43.0    +131.4   +197.5   +164.3
setup TNS                   0        -17.6    -109.4   0        0        0
hold WNS                    +26.1    +6.9     +6.9     +6.5     +2.0     +2.0
hold TNS                    0        0        0        0        0        0
setup, data out of a tile   --       +105.9   +152.9   --       +414.2   +434.5
setup, data into a tile     --       +193.2   +152.4   --       +457.7   +431.6
hold, data out of a tile    --       +128.0   +74.0    --       +54.5    +25.1
hold, data into a tile      --       +148.2   +146.1   --       +82.8    +81.6
setup, scan into a tile     --       +47.2    -19.0    --       +199.1   +164.3
setup, scan out of a tile   --       +60.4    +127.5   --       +253.4   +285.3
==========================  =======  =======  =======  =======  =======  =======

Hold is met flat at both corners, and the data paths across the tiles'
edge now have more than 70 ps of setup slack at SS (checks run 6:
-310.8 ps out of the tiles). The top's worst setup path on the views is
the input port mos_valid into a clock gate enable (sign-off: -16.5 ps).
The flat session's mean clock arrival takes in the tiles' registers, so
its port paths (-43.0 ps at SS) and the scan path into tile 7's first
flip-flop (-19.0 ps) are not comparable with the top's.

Targets::

    MISS tile_utilization                 61.5 %  (at most 58.0)  5251 um2 of cells in 8532 um2 of core
    PASS tile_slvt_share                   0.1 %  (at most 35.0)  48 of 40436 cells
    MISS fence_hub_utilization            62.5 %  (at most 54.0)  4158 um2 of cells in 6657 um2
    MISS fence_west_stage_utilization     83.1 %  (at most 54.0)  203 um2 of cells in 244 um2
    PASS fence_collector_utilization      52.3 %  (at most 54.0)  554 um2 of cells in 1059 um2
    PASS tile_channel_width               10.2 um (at most 12.0)
    PASS top_slvt_share                   17.0 %  (at most 35.0)  6026 of 35461 cells of the top's own
    PASS total_slvt_share                  1.8 %  (at most 35.0)  6410 of 358949 cells, with 8 tile copies
    VDD         0.12    1.68    1.81  at most 2.4  PASS
    VSS         0.12    1.76    1.88  at most 2.4  PASS

The tile's output buffers raised its routed utilization from 61.2% to
61.5%. The fences are as in checks run 6.
