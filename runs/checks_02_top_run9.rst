.. ======================================================================
.. checks_02_top_run9.rst    The project's own checks on top run 9
.. ======================================================================

=====================================================
Checks run 2: own checks on the routed top of run 9
=====================================================

``make -k checks xprop clock-report CHECK_THREADS=3`` was run on the final
databases of tile run 5 (``build/dms_tile/6_final.odb``) and top run 9
(``build/gorai_dms/6_final.odb``, written from ``5_2_route``, no ECO),
with the SPEF of both levels' sign-off runs
(``build/signoff/*/parasitics``). The make exited 2, because the targets
step found misses; every step ran to its end.

1 Scan shift
============

Every one of the 21 chains passed on the final top netlist, the tiles'
chains included, 28,639 flip-flops in all. The longest chain holds 1,433
flip-flops (limit 1,500). Build 275 s, shift 7 s::

       16  top core_clk         1432  true       257  u_front/second[29]$_DFF_P_                       pass
       19  top core_clk         1433  inverted   256  u_collect/band_col[7]$_DFF_P_                    pass
       20  top cfg_clk            86  true      1603  u_regs/cfg_req_q$_SDFF_PN0_                      pass
    longest chain 1433 flip-flops (limit 1500), 28639 in all; build 275 s, shift 7 s
    SCAN SHIFT PASS

2 Flat timing
=============

Both netlists were written afresh from the databases, and ``sta`` timed
the tile alone, the top on the tile's Liberty view, and the flat design
with eight copies of the tile's netlist and SPEF, with propagated
clocks, one corner a session. Figures in ps:

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +8.5     -148.9   -113.2   +131.5   +190.4   +165.4
hold WNS                    +26.8    -135.8   -135.8   +7.2     -79.4    -79.4
setup, data out of a tile   --       -148.9   -113.2   --       +339.6   +354.0
hold, data out of a tile    --       +271.6   +232.5   --       +98.3    +77.3
setup, data into a tile     --       +107.2   +66.8    --       +421.1   +390.5
hold, data into a tile      --       +97.0    +92.6    --       +51.2    +51.6
setup, scan into a tile     --       +88.5    -1.7     --       +190.4   +165.4
setup, scan out of a tile   --       -56.0    +4.7     --       +231.3   +231.1
==========================  =======  =======  =======  =======  =======  =======

Flat and the top on the views agree on hold (the misses are the top's
own). At SS the view reads the tile's outputs 35.7 ps worse and its
inputs 40.4 ps better than flat timing; the scan paths into a tile are
90.2 ps worse flat (-1.7 ps) than on the view.

3 Targets
=========

::

    MISS tile_utilization                 61.2 %  (at most 58.0)  5223 um2 of cells in 8532 um2 of core
    PASS tile_slvt_share                   0.2 %  (at most 35.0)  85 of 40245 cells
    MISS fence_hub_utilization            65.2 %  (at most 54.0)  4341 um2 of cells in 6657 um2
    MISS fence_west_stage_utilization     83.1 %  (at most 54.0)  203 um2 of cells in 244 um2
    MISS fence_collector_utilization      62.7 %  (at most 54.0)  664 um2 of cells in 1059 um2
    PASS tile_channel_width               10.2 um (at most 12.0)  widest: spine
    PASS top_slvt_share                   16.8 %  (at most 35.0)  6954 of 41282 cells of the top's own
    PASS total_slvt_share                  2.1 %  (at most 35.0)  7634 of 363242 cells, with 8 tile copies
    VDD         0.10    2.20    2.30  at most 2.4  PASS
    VSS         0.11    2.17    2.28  at most 2.4  PASS

The fences' utilization counts the repair, hold and clock cells that the
later stages added (the placed top stood at 54% or less).

4 Tile n-wells, four-state simulation and clock report
======================================================

``check-tile-wells`` passed: all 2,032 n-wells that the sign-off's lvs
item reports untapped lie inside the eight tiles (8 x 254). The
four-state Icarus run passed (``xprop: PASS``, 487 idle cycles, 0
errors). ``clock-report`` measured on the final top at SS: 5,732
``core_clk`` sinks, insertion 1,012.6 to 1,357.4 ps, skew 209.7 ps; the
SRAM clock pins 837.7 to 1,004.4 ps (early to late), the tiles' 633.6 to
747.2 ps. The skew and the SRAMs' late clock are the causes taken up in
top run 10.
