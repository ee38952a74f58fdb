.. ======================================================================
.. top_07_routing.rst    Global route, repair and detailed route of the top
.. ======================================================================

===========================================================
Top run 7: M6 capacity, clock trunks and the routed top
===========================================================

Clock-tree database of top run 5 (tree 5), final tile views of tile run
5. The experiments of sections 1 to 4 ran on copies in a scratch folder;
section 5 is the flow's stage (``make top-grt``, ``make top-route``).

1. M6 capacity over the tiles
=============================

Top run 6 found the global router giving M6 about 60% of M7's resources
and left the cause open. The router was run on a copy of the tree's
database that kept 30 signal nets, with and without the power grid. With
no routes, the gcell usage that it stores for M6 over every tile was 6 of
9 tracks against 1 of 9 outside the tiles, and M7 had 1 of 9 everywhere,
with or without the grid::

    tile3mid: M5 12,12,12,...  M6 6,6,6,6,6,6,5,6,...  M7 1,1,1,...
    hub:      M5 3,3,3,...     M6 1,1,1,1,1,1,1,...    M7 1,1,1,...

The global router treats a layer as a transition layer when the metal of
its default via (VIA67, 54 nm along the track) exceeds 0.8 of the track
pitch (64 nm), and halves the capacity of a transition layer wherever the
layer below carries a macro obstruction. The tiles' abstracts obstruct M5
over their whole area, so M6 over all eight tiles loses half of its
tracks before any net is routed. No via lands there except at the tiles'
edge pins, and the detailed router works on the real tracks. The busiest
cut of top run 6 (x = 293 um, north row) is crossed by 762 nets on M6,
35% of its 2,160 tracks.

The flow now keeps every track of M6 and M7 (adjustment 0 in place of
0.05), which is what the halving leaves room for.

2. Rounds of the global router
==============================

======================================  ===========  ===========  ===========  ===========
global route                            overflow     setup SS     hold FF      hold TNS FF
======================================  ===========  ===========  ===========  ===========
top run 6: M6 0.05, 10 rounds           9,974        -155.9 ps    -243.9 ps    not read
M6 0, 10 rounds                         1,530        -107.1 ps    -113.9 ps    -33.0 ns
M6 0, 3 rounds                          5,307        -59.8 ps     -34.1 ps     -0.7 ns
======================================  ===========  ===========  ===========  ===========

Each round of the router takes nets out of the cells that it counts
as overflowing, M6 over the tiles above all, and sends them round. The
clock trunk went with them: ``net6327`` (250.7 um between its pins)
had 326 um of guides after ten rounds and ``net6324`` (138.2 um) 172 um.
Three rounds leave more of the counted overflow, nearly all of it M6
over the tiles (5,106 of 5,307), and keep the trunk short, so hold at FF
improved from -113.9 ps to -34.1 ps. The flow takes three rounds.

3. Trial detailed route
=======================

The detailed router ran two passes on the guides of top run 6 (10
threads, 41 minutes, 20.5 GB): 31,669 violations after the first pass
and 12,896 after the second. The second pass's markers lie in the
collector column (8,240, on M2 to M5 under the 14.6 x 4.9 um stripes of
the comb) and in the hub and the pass-through stage-1 strip (4,280, in
the bands y = 80 to 200 um next to the SRAM pairs); 376 lie over the
tiles, the spine and the channels.

The same trial database, extracted, gave setup -169.9 ps at SS and hold
-170.3 ps at FF (TNS -169.3 ns). The worst hold path is captured through
``wire6325`` (150.4 ps at FF) and ``delaybuf_52_core_clk`` (125.3 ps),
whose input nets were routed 370 um (``net6327``, 250.7 um between its
pins) and 302 um (``net6324``, 138.2 um).

4. Experiments not taken
========================

- The other global router (``global_route -use_cugr``) took 21 s and
  counted M6 over the tiles at 23% of its tracks, but left 37,701 of
  overflow on M3 to M6 in its own count and M2 almost unused, with setup
  -286.9 ps at SS from an output inverter in the collector driving 63.8 fF.
- A double-width, double-spacing rule on the 344 trunk nets of the clock,
  with ``-resistance_aware``: the router took the rule off three nets and
  ran its ten rounds again each time; it had not ended when it was
  stopped for the flow's run.
- Guides of the clock nets routed alone, put in place of theirs after the
  whole route: the timing read from the guides came out worse (hold TNS
  at FF -25.2 ns against -17.2 ns with the router's own guides), so the
  trunk's skew is not only its detour. Not used.
- Timing repair on the trial's routed database: the extracted hold misses
  asked for 9,157 buffers, and locking the unchanged cells around the
  legalizer left no room for them (DPL-0017). The ECO stage no longer
  locks cells.

5. The flow's run
=================

``make top-grt NUM_CORES=8`` (three rounds, then repair on global-route
parasitics), ``make top-route NUM_CORES=14 TOP_ROUTE_ITERATIONS=8``,
``make top-final top-gds top-views TOP_FINAL_SOURCE=5_2_route``. The pass
count was bounded to reach a whole sign-off run in this session; the ECO
stage was not run, since its router would work over every violation of
the dirty database again.

=================================  ===========  ===========  ===========  ===========
stage                              setup SS     TNS SS       hold SS      hold FF
=================================  ===========  ===========  ===========  ===========
global route                       -59.8 ps     -0.26 ns     -62.4 ps     -34.1 ps
after repair (5 hold buffers)      -26.8 ps     -0.22 ns     -8.7 ps      -4.9 ps
routed, extracted                  -91.5 ps     -5.82 ns     -16.9 ps     -15.8 ps
=================================  ===========  ===========  ===========  ===========

The routed figures come from ``flow/gorai_dms/extract.tcl`` on
``5_2_route.odb`` (one rule set for every corner, each corner read on its
own). The worst setup paths run from the pass-through inputs
(``pt_in_data``) to the stage-1 registers in the 3.5 um strip on the
west edge, 429 ps from the pin.

The router's passes left these violation counts::

    pass     0       1       2      3      4      5      6      7      8
    count  32,687  14,516  14,447  8,441  7,486  7,214  6,879  6,697  6,336

The run took 2 h on 14 threads (03:16 to 05:15). Its log was
overwritten when the stage was started again by mistake with the default
pass count and stopped at once; the counts above were read from the log
during the run, and the router's reports of passes 2, 4, 6 and 8 remain
(``build/gorai_dms/reports/5_2_route_drc.rpt-N.rpt``). All 6,336 markers
of the last pass lie in the collector column (M3 1,858, M2 1,573, M4
1,448, M5 627, vias 594, M6 182, M7 52); the hub's markers, 4,778 after
pass 2, were gone by pass 8.

The final stage first stopped on DPL-0050 (no filler for the SLVT
rows): fill now offers every flavour. The first whole sign-off run then
found the tiles' scan-out nets still named ``scan_out[0]`` to
``scan_out[15]`` after the port buffers took the ports, which the
written netlist joined to the ports (16 loops, 16 nets with two
drivers). The final stage now renames such nets (21 of them), and the
run was started again on the new database.

Next
====

The collector column is the cause of every violation left: 1,536
result bits, the pass-through's stage 2 and 470 output pins meet in a
column 14.6 um wide whose comb stripes are 4.9 um tall. It needs a wider
column (about twice), or the result registers moved over the tiles'
east edges, before the router can finish. The pass-through inputs need
their stage-1 registers nearer their pins.

6. Whole sign-off run
=====================

``signoff run signoff/gorai_dms.toml -j 12 --record`` on the final
database above (GDS of 139 MB, tile views of tile run 5), both modes and
every corner, 27 minutes::

    SIGNOFF FAIL gorai_dms (not signed off): 10 passed; failed: gatesim,
    equiv, structure, crossings, placement, macros, antenna, corners,
    parasitics, levels, record; open: rtl, grid, routing, power, ir, drc,
    lvs, slack, clocks, electrical

Every check that failed did so only because its row in
``signoff/pending`` still stood from top run 6 with nothing left under it;
those rows are removed. The open checks, with their figures, are:

=============  ==============================================================
check          result
=============  ==============================================================
slack          setup -94.4 ps at SS (192 endpoints, -6.27 ns), pt_in_data to
               stage 1; hold -16.9 ps at SS, -15.8 ps at FF (67 endpoints)
clocks         core_clk port skew 102.5 ps at SS against 47.3 ps; clock slew
               66.3 ps at TT against 60 ps on 22 pins
electrical     443 pins over the 320 ps slew limit at SS (collector); three
               input ports without a buffer (cfg_req, mos_sof, mos_valid)
routing        35 of 39 rule items, all at the collector column
drc            13 of 16 rule items on 215 of 1,073 windows; M6.W.2 266 shapes
               at x = 351 um, the rest at the collector column
lvs            2,032 n-wells without a tap, 119 shorts, 1 open
               (``scan_in_3_port_buffer/VSS`` at the die's south edge)
grid           40 cells cut off from VSS
rtl            433 of 5,488 registers not shown equal to the RTL: 1 differs
               (``u_window.row_buffer[0]``), 432 unmatched; 299 undecided
power, ir      not judged: the workload ran cfg_clk at 1 ns in its load phase
=============  ==============================================================

Gate simulation, equivalence with the synthesized netlist, crossings,
structure, coverage, bench and mutants pass on the routed netlist.

The workload now loads its weights at 10 ns and power counts the
sustained stretch (410,510 to 426,002 ns). ``signoff run --only power,ir``
(``--out build/signoff/gorai_dms_power``) then gave 152.42 mW, and a
static drop on VDD of 3.083% (21.6 mV) against 2.0%, worst at the hub's
west edge (``doc/images/gorai_dms_ir_VDD.png``: white none, yellow 1%,
red 2%, dark red beyond). VSS was not analysed, because the cells cut
off from it leave it in pieces, so it has no map.

7. Own checks on the final top
==============================

``make check-scan-shift``: all 21 chains shift intact through the final
top netlist with the routed tile (longest 1,427 flip-flops), SCAN SHIFT
PASS. ``make clock-report``: core_clk reaches the top's 5,615 registers
740 to 1,092 ps after its port at SS (484 to 781 ps at FF), cfg_clk its
88 registers 333 to 408 ps. ``make check-flat-timing``, with the SPEF of
both levels' views in place of the sign-off's (its parasitics folder
keeps no SPEF of the top), SS::

    figure                         tile        top       flat flat-level
    setup_wns                       8.5      -95.0     -184.9      -89.9
    hold_wns                       26.8      -16.9      -43.4      -26.5
    setup_scan_into_tile              -       88.9      -30.5     -119.4
    setup_data_out_of_tile            -      161.3       46.6     -114.7

and FF::

    figure                         tile        top       flat flat-level
    hold_wns                        7.2      -15.8      -97.8      -82.0
    hold_tns                        0.0     -220.6    -9364.8    -9144.2
    hold_data_into_tile               -      -14.4      -97.8      -83.4
    hold_inside_tile                7.2          -        1.8       -5.4

Flat timing is 90 ps worse in setup at SS and 82 ps worse in hold at FF
than the top read through the tile's views, on the data paths into the
tile: they see the real clock arrival at the tile's registers, which the
view folds into one latency, against a top tree that arrives 740 to
1,092 ps after its port. Hold inside the tile lost 5.4 ps flat, within
the 8 ps margin of the tile's ECO.

``make check-targets`` on the final databases: tile utilization 61.2%
against 58%; the top's fences at 64.2% (hub), 83.1% (pass-through stage 1)
and 59.7% (collector) against 54%; widest plain channel 10.2 um (the
spine) within 12 um; SLVT 15.1% of the top's own cells and 1.8% of all.
The step fails, as it must, on the IR sum: the whole run judged no rail
and the power run has no VSS figure.

