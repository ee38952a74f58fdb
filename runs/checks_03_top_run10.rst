.. ======================================================================
.. checks_03_top_run10.rst    The project's own checks on top run 10
.. ======================================================================

=====================================================
Checks run 3: own checks on the routed top of run 10
=====================================================

``make -k checks xprop clock-report CHECK_THREADS=3`` on the final
databases of tile run 5 and top run 10 (``build/gorai_dms/6_final.odb``,
written from ``5_2_route``), with the SPEF of both levels' sign-off runs.
The make exited 2, because the targets step found misses; every step ran
to its end.

- Scan shift: all 21 chains pass on the final top netlist, tiles'
  chains included, 28,639 flip-flops, the longest 1,433 (limit 1,500);
  build 311 s, shift 26 s. ``SCAN SHIFT PASS``.
- Four-state run: ``xprop: PASS`` (487 idle cycles, 0 errors).
- Tile n-wells: all 2,032 n-wells that the sign-off's lvs item reports
  lie inside the tiles (PASS).
- Clock report at SS: 5,732 ``core_clk`` sinks, insertion 1,012.6 to
  1,357.4 ps (209.7 ps apart); SRAM clock pins 815.0 to 979.2 ps and
  tile pins 611.0 to 814.4 ps, early to late. At FF: 690.2 to 991.6 ps.

Flat timing (ps):

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +8.5     -140.7   -124.4   +131.5   +214.7   +175.6
setup TNS                   0        -1,468   -14,730  0        0        0
hold WNS                    +26.8    -74.1    -74.1    +7.2     -44.7    -44.7
setup, data out of a tile   --       -140.7   -105.2   --       +389.6   +404.1
setup, data into a tile     --       +187.7   +134.9   --       +485.4   +456.5
hold, data into a tile      --       +47.0    +42.8    --       +20.2    +20.0
setup, scan into a tile     --       +135.8   +0.9     --       +233.5   +175.6
setup, scan out of a tile   --       -65.7    +38.2    --       +214.7   +246.1
==========================  =======  =======  =======  =======  =======  =======

Flat setup TNS at SS is ten times the top's: in a flat session the SDC's
mean clock arrival, from which the port budgets count, takes in the
tiles' registers too, which moves every port path (section 3 of checks
run 1). The hold misses are the top's own in both.

Targets::

    MISS tile_utilization                 61.2 %  (at most 58.0)
    MISS fence_hub_utilization            65.4 %  (at most 54.0)  4354 um2 of cells in 6657 um2
    MISS fence_west_stage_utilization     83.1 %  (at most 54.0)  203 um2 of cells in 244 um2
    MISS fence_collector_utilization      58.4 %  (at most 54.0)  618 um2 of cells in 1059 um2
    PASS tile_channel_width               10.2 um (at most 12.0)
    PASS top_slvt_share                   15.0 %  (at most 35.0)  6103 of 40794 cells of the top's own
    PASS total_slvt_share                  1.9 %  (at most 35.0)
    VDD         0.10    2.19    2.29  at most 2.4  PASS
    VSS         0.11    2.16    2.26  at most 2.4  PASS
