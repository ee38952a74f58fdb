.. ======================================================================
.. checks_04_top_run10_eco.rst    Own checks on top run 10's ECO database
.. ======================================================================

=========================================================
Checks run 4: own checks on the ECO database of top run 10
=========================================================

``make -k checks xprop clock-report CHECK_THREADS=3`` on the final
databases of tile run 5 and top run 10, the top's now written from the
ECO stage (``5_3_eco``), with the SPEF of both levels' sign-off runs
(top run 10, section 8). The make exited 2, because the targets step
found misses; every step ran to its end. The figures below are copied
from the steps' output.

- Scan shift: ``SCAN SHIFT PASS``, all 21 chains of the final top
  netlist, the tiles' chains included.
- Four-state run: ``xprop: PASS`` (487 idle cycles, 0 errors).
- Tile n-wells: ``PASS 2032 untapped n-wells, all the tiles' own
  (8 x 254)``.
- Clock report: ``core_clk`` 5,732 sinks, 1,010.8 to 1,357.4 ps at SS
  and 690.2 to 991.6 ps at FF at the registers; SRAM clock pins 741.0 to
  784.7 ps (early) at SS, tile pins 542.1 to 653.4 ps (early) at SS.
  ``cfg_clk`` 88 sinks, 14.3 ps apart at SS.

Flat timing (ps):

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +8.5     -113.1   -71.4    +131.5   +92.0    +89.8
setup TNS                   0        -192.8   -1,594.6 0        0        0
hold WNS                    +26.8    +11.2    +11.2    +7.2     +1.7     -3.5
hold TNS                    0        0        0        0        0        -6.7
setup, data out of a tile   --       +68.6    +103.0   --       +441.7   +456.1
setup, data into a tile     --       +118.6   +65.8    --       +434.6   +408.0
hold, data out of a tile    --       +173.3   +132.5   --       +51.5    +30.5
hold, data into a tile      --       +124.6   +120.1   --       +65.2    +64.9
setup, scan into a tile     --       +52.8    -22.3    --       +179.6   +158.1
setup, scan out of a tile   --       -113.1   -71.4    --       +92.0    +89.8
==========================  =======  =======  =======  =======  =======  =======

The top's worst setup path on the views is the scan_out[14] port from
tile 7 (-113.1 ps; sign-off -112.6 ps). Flat, hold at FF misses by 3.5
ps on top paths that cross no tile (TNS -6.7 ps), which the top on the
views meets by 1.7 ps; as in checks run 3, the flat session's mean clock
arrival takes in the tiles' registers, so port paths are not comparable.
The tile-to-top paths hold 21 to 41 ps worse flat than on the views at
FF and SS, and scan into a tile's first flip-flop misses setup by 22.3
ps flat at SS (52.8 ps on the views).

Targets::

    MISS tile_utilization                 61.2 %  (at most 58.0)
    MISS fence_hub_utilization            65.9 %  (at most 54.0)  4386 um2 of cells in 6657 um2
    MISS fence_west_stage_utilization     83.2 %  (at most 54.0)  203 um2 of cells in 244 um2
    MISS fence_collector_utilization      58.4 %  (at most 54.0)  618 um2 of cells in 1059 um2
    PASS tile_channel_width               10.2 um (at most 12.0)
    PASS top_slvt_share                   15.1 %  (at most 35.0)  6221 of 41246 cells of the top's own
    PASS total_slvt_share                  1.9 %  (at most 35.0)  6901 of 363206 cells
    VDD         0.10    2.19    2.29  at most 2.4  PASS
    VSS         0.11    2.16    2.26  at most 2.4  PASS
