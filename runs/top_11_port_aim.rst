.. ======================================================================
.. top_11_port_aim.rst    Top run 11, from the clock tree to sign-off
.. ======================================================================

===================================================================
Top run 11: port registers aimed at the mean, rail vias, slew buffers
===================================================================

Top run 11 starts from the placement of top runs 9 and 10 (same
synthesis, floorplan and placement databases) and the tile of top run 8,
and reruns the clock-tree stage and everything after it.

1. What top run 10 showed
=========================

- The hub's west edge (x = 0 to 18 um, y = 160 to 215 um) held 2,973 of
  the 2,993 router violations, all DRC markers and the LVS shorts. Its
  hold buffers and delay cells served two groups: the D pins of the
  pass-through's 256 stage-1 registers (inputs from pt_in_data) and the
  SI pins of u_window's registers.
- Read on the tree of top run 10 before hold repair (``4_cts_tree.odb``,
  placement parasitics, FF): the stage-1 registers stood 6 ps after the
  mean clock arrival of all registers, and missed hold by 72 to 80 ps.
  An input port's minimum delay counts from the reference register's
  early arrival, while the capture register's clock is taken late, and
  no common path is credited between the two: at about 600 ps of
  insertion the 5% derates alone cost some 60 ps. The port-balance step
  of the tree had aimed every port register at the port registers' own
  mean, and took out only the tree's own delay buffers.
- An SI miss of u_window (-100.8 ps at FF) ran from a register behind the
  shift_clk gate (574 ps) to one on the ungated register tree (704 ps),
  whose leaf at the die's west edge hangs 150 um from its parent.
- The static drop on VDD rose from 6 mV at x = 5.5 um to 15.3 mV at the
  west edge (sign-off of the ECO database): pdngen had given none of the
  263 rail segments of the stage-1 strip (x = 0 to 3.456 um) a V1 array,
  every other segment of the die has one. The strip's cells drew their
  current along M1 to the hub's rows.
- 142 of the 314 slew misses at SS were the inputs of delay cells on tile
  outputs that cross up to 120 um of other tiles to the collector
  unbuffered (539 ps at SS from tile 6).
- Tile 7's branch carried an HB2xp67 and an HB4xp67 chosen at placement
  against 60 ps of setup at SS; the HB2xp67 took 151.7 ps at SS routed,
  against 90 ps estimated.

2. Changes
==========

Clock-tree stage (``port_balance.tcl``, ``hold_cells.tcl``)
    Port registers are placed against the mean of all registers, as the
    SDC's budgets are: input registers aim 30 ps ahead of it (15 ps at
    FF), output registers 5 ps after it. A late leaf may lose the gate
    and leaf pads of ``gate_balance.tcl`` above it too, where no port
    register below would then stand more than 15 ps before its aim. A
    tile branch takes a delay cell only with 200 ps of setup at SS left.
    A trial on top run 10's tree took a leaf pad from each of the 32
    stage-1 leaves and FF hold TNS from -60.7 to -57.3 ns before repair.

Global-route stage (``branch_balance.tcl``)
    A port-register pad at the die's west edge goes a micron east of its
    cell: the first global-route stage of this run stopped with
    ``[ERROR RSZ-0086] metersToDbu(-8.92e-07) cannot convert negative
    distances`` on a leaf at x = 0.76 um.

Floorplan and route stages (``rail_vias.tcl``)
    Every M1 follow-pin segment without a V1 array gets one shaped like
    pdngen's (18 nm cuts at 36 nm). ``pdn.tcl`` runs it after pdngen; the
    route stage runs it before the router, since this run's floorplan
    was made before the change. A trial on the floorplan added 263
    arrays and then none.

ECO stage (``eco.tcl``)
    Nets whose worst load sees more than 280 ps at SS on the extracted
    parasitics are listed before any edit, and after the hold edits each
    gets a BUFx4 beside its driver (a micron outside a tile's edge for a
    tile pin) that takes all its loads. A trial on top run 10's ECO
    database listed and buffered 359 nets. A pad added at the die's west
    edge goes east of its cell, as at global route.

3. Stage results
================

Clock-tree stage: 2,232, 875 and 531 delay cells in three rounds (top
run 10: 2,241, 739 and 453), 59 hold buffers from repair (18), setup
TNS -0.79 ns at SS (-0.93 ns), cell area 6,211 um2 (6,252 um2). Hold TNS
after the port balance -52.0 ns at FF (top run 10: -56.8 ns).

============================  ==========  ==========  ==========  ==========
stage (SS setup, hold)        setup WNS   setup TNS   hold SS     hold FF
============================  ==========  ==========  ==========  ==========
global route                  -82.2 ps    -0.50 ns    -88.1 ps    -75.0 ps
after setup repair            -44.6 ps    -0.08 ns    -88.1 ps    -75.0 ps
after branch balance          -26.4 ps    -0.10 ns    -88.1 ps    -75.0 ps
after hold cells (1,001)      -28.7 ps    -0.08 ns    -9.3 ps     -25.9 ps
top run 10 after repair       -18.5 ps    -0.03 ns    -9.1 ps     -25.2 ps
============================  ==========  ==========  ==========  ==========

Global route overflow 1,990 (top run 10: 2,095), cell area 6,279 um2.
The box x = 8 to 18 um, y = 178 to 212 um holds 287.8 um2 of cells in
its 340 um2 after global route (top run 10, routed: 306.8 um2), with 514
delay cells and 54 hold buffers. In 10 um bins the hub's west edge
stays the densest part of the die: x = 0 to 10 um, y = 160 to 220 um at
87 to 100% of the area, mostly u_window's cells, the tree's buffers and
hold cells, and the stage-1 registers.

4. Detailed route
=================

``make top-gds top-views TOP_ROUTE_ITERATIONS=4
TOP_ECO_ROUTE_ITERATIONS=3`` (5 router passes, 14 threads), after the
rail vias (263 arrays added before the router): 25,665, 7,929, 6,635, 593
and 189 violations after passes 0 to 4 (16.8, 20.5, 11.1, 7.7 and 6.2
minutes, 62 minutes in all; peak 27.3 GB). Top run 10 left 2,993 after the
same passes. Of the 189, 166 lie at the hub's west edge (x under 20 um,
y = 160 to 220 um); 71 are end-of-line keep-outs, 45 metal spacing and 45
shorts.

On the router's database, extracted by ``extract.tcl`` before the ECO:
setup -128.9 ps at SS (TNS -1.70 ns), hold -75.4 ps at SS and -39.8 ps
at FF.

5. ECO
======

The first ECO attempt listed 343 nets over 280 ps of slew, moved 52 pads
on the tile and SRAM branches, 7 on port-register gates and leaves, moved
4 stage-2 gates one stage up, upsized 4 clock drivers and buffered 52
input ports, and then stopped in its hold step::

    [WARNING STA-0363] pin 'pt_out_data[59]' not found.
    [ERROR STA-2200] get_property object is null.

An output port had missed hold, and the step took every endpoint for a
cell pin. A miss at an output port now takes one delay cell after the
driver of the port's net. The floorplan, placement and their scripts had
changed by then (``pdn.tcl``, ``place.tcl``), so the ECO and the stages
after it were run with the routed database held as it was: ``make -o
build/gorai_dms/5_2_route.odb top-gds top-views TOP_ROUTE_ITERATIONS=4
TOP_ECO_ROUTE_ITERATIONS=3``. A plain ``make`` had first rerun the
floorplan with the new scripts (20 s) and was stopped in the placement,
before it wrote anything; ``build/gorai_dms/2_floorplan.odb`` is now the
new floorplan, not the one that top run 11 was placed on.

The second attempt ran its edits to the end (905 delay cells, 64 BUFx2,
13 misses kept for their setup slack, 343 slew buffers) and stopped in
the legalization::

    [INFO DPL-0034] Detailed placement failed on the following 27 instances:
    [INFO DPL-0035]  u_collect/eco_slew_27413860
    ...
    [ERROR DPL-0036] Detailed placement failed.

All 27 were buffers of tile 2's outputs, started a micron east of its
edge at y = 210 to 220 um, in the 4.32 um channel beside it, which held
38 um2 of cells in its 108 um2 there. The slew buffers now serve only
nets over the 320 ps limit, start in three columns 1 to 2.6 um from a
tile's edge, and come out again, all of them, if the legalization fails,
so that the ECO goes on without them.

The third attempt listed 218 nets over 320 ps; the legalization failed
again, on 11 of tile 2's buffers at y = 211 to 220 um, and all 218 came
out (``eco: legalization failed (DPL-0036); the 218 slew buffers come
out``); the ECO went on. Read on the failed database afterwards: hard
placement blockages cover the channel's first and last 1.35 um on each
side (x = 287.28 to 288.63 um and 290.25 to 291.6 um), so its rows are
1.62 um wide and were full there. Tile 2's and tile 6's results can take
no repeater between their edge and the collector in this floorplan: the
channel is full and tile 3 or 7 stands in the way. The drive of a tile's
output (the tile's own output buffers, sized for the tile SDC's 5 fF
load) or wider tile channels would have to change.

Placement trial for the next run
--------------------------------

The placement stage was run once more in a scratch folder, on a new
floorplan with the rail vias (``pdn.tcl`` as committed) and
``global_placement -density 0.60`` in place of 0.70, 2 threads:

=========================  ===============  ===============
figure                     density 0.70     density 0.60
=========================  ===============  ===============
densest 10 um bin, hub     76.2%            63.7%
setup after electrical     -35.1 ps         +84.2 ps
repair, SS
setup after timing repair  +20.8 ps         +84.2 ps
cell area                  5,502 um2        5,517 um2
=========================  ===============  ===============

The placement stage now uses 0.60; top run 11 itself was placed at 0.70
(the placement of top run 9).

Scan order trial for the next run
---------------------------------

The clock-tree stage was run in scratch folders on two placements at
0.60, one with the chains in plain location order and one with each
chain going clock net by clock net (``place.tcl``, ``scan_order_by_clock``:
each net's flip-flops keep their order along the U, the nets follow the
order of their middle flip-flop). 2 and 3 threads:

==============================  ==============  ==============  ============
tree stage                      top run 11      0.60, location  0.60, by
                                (0.70)          order           clock net
==============================  ==============  ==============  ============
delay cells, rounds 1 to 3      2,232 / 875 /   2,052 / 610 /   548 / 271 /
                                531             242             122
hold buffers from repair        59              1,294           561
setup WNS / TNS at SS           -201.5 ps /     -190.3 ps /     -167.2 ps /
                                -0.79 ns        -0.57 ns        -0.27 ns
hold WNS at FF                  +3.7 ps         +1.1 ps         +2.2 ps
cell area                       6,211 um2       6,161 um2       5,935 um2
densest 10 um bin, hub          99.7%           91.8%           89.0%
==============================  ==============  ==============  ============

The chains now go clock net by clock net. Neither trial went past the
tree stage.

6. Final from the routed database and whole sign-off run
========================================================

With the ECO stopped and under two hours of the session left, the final
stage took the routed database: ``make -o build/gorai_dms/5_2_route.odb
top-gds top-views TOP_ROUTE_ITERATIONS=4 TOP_ECO_ROUTE_ITERATIONS=3
TOP_FINAL_SOURCE=5_2_route``, then ``signoff run signoff/gorai_dms.toml``
(signoff 1.6d, about 20 minutes): SIGNOFF FAIL, 22 checks passed; the
failed ``record`` (hold slack moved from the ECO database's figure) was
renewed by ``signoff run ... --record --only slack,routing``.

==================  =====================================  =====================================
item                top run 10, routed (no ECO)            top run 11, routed (no ECO)
==================  =====================================  =====================================
router violations   2,993                                  169 (42 shorts); 4 of 26 rule items
                                                           pass
DRC                 10 of 13 rule items fail               4 of 7 fail, 10 markers (M4.AUX.3 4,
                                                           M4.S.2 2, M5.S.2 2, V4.S.1-2-3 2),
                                                           all at x = 3 to 12 um, y = 171 to 194
LVS shorts          144 (one VDD to VSS)                   28 (one VDD to a signal, one VSS to a
                                                           signal, none between the rails)
IR VDD / VSS        2.189% / 2.158%                        2.129% / 2.185%, both now at the
                                                           repeaters wire853 and wire850 (36.67,
                                                           138.5 um), no longer at the west edge
setup, SS           -140.7 ps, 54 endpoints                -128.9 ps, 46 endpoints, -1.51 ns
                                                           (u_tile_7/res_data[13] to
                                                           u_collect/band_data[13])
output setup, SS    -65.0 ps (scan_out[15])                -64.5 ps (scan_out[15]), 5 endpoints
hold, SS / TT / FF  -74.1 / -53.5 / -44.7 ps               -75.4 / -55.1 / -39.8 ps (162, 293 and
                                                           1,009 endpoints; the worst into the
                                                           SRAM u_linebuf/g_buffer[4] ce_in)
port skew, SS       91.7 ps (179 of 844)                   59.0 ps (98 of 844); TT 54.6 ps (75),
                                                           FF 51.4 ps (28)
clock slew, TT      115.8 ps on 121 pins                   112.9 ps on 80 pins
signal slew, SS     312 pins                               278 pins; 52 inputs without a buffer
power               159.18 mW                              158.37 mW
cell area           6,290 um2                              6,279 um2
==================  =====================================  =====================================

The routed database of top run 11 has a seventeenth of top run 10's
router violations, and the drop at the west edge is gone with the rail
vias. Hold, the input-port buffers and part of the slew are what the ECO
would take up (on top run 10 it met hold at every corner); it did not
reach its end in this run (section 5). Tile 7's path to
``u_collect/band_data[13]`` misses setup by 128.9 ps again (sign-off's
SS report): the tile's clock comes through 8 pads at 748.4 ps, 42 ps
before the collector register's 790 ps, and its result passes an
HB4xp67 from the tree stage (192.5 ps) and an HB2xp67 from the
global-route stage (141.7 ps) before the collector's logic. Without the
two cells the path would have about +205 ps. The tree stage chose the
HB4xp67 against the 200 ps floor on placement parasitics, the
global-route stage then added pads to the branch for hold and the HB2xp67
on its own estimate, so that both stages repaired the same hold miss.
Leaving a tile branch's hold to the branch balance of the global-route
stage, with no delay cells at the tree stage, is the next change there.
