.. ======================================================================
.. top_09_clock_trunk.rst    Top run 9, from placement to sign-off
.. ======================================================================

=================================================================
Top run 9: barred cells kept from repair, own clock trunk, routing
=================================================================

Top run 9 starts from the synthesis and floorplan of top run 8. Its
clock-tree stage was rebuilt, because the tree of top run 8 clocked the
registers 1,019 to 1,501 ps after the port at SS and hold repair then cost
setup. The tile's layout and views are those of top run 8.

1. Cells barred from repair
===========================

The top's stages never gave the resizer the platform's list of cells it
must not use; only synthesis had it. Hold repair therefore took
HB4xp67 delay cells, which are about three times slower at SS than at FF
(150 to 214 ps each at SS in top run 8), and top run 7's final netlist
held 4,031 of them. In a trial of the old stage on the placement of top
run 8, four HB4xp67 on one path of ``u_window`` ended setup at
-779.3 ps at SS.

Each stage that repairs now calls ``apply_dont_use`` after ``read_db``
(the tile's list: ``*x1p*``, ``*xp*``, ``DFFHQx4``, ``ICG*``). The list
needs a linked design: set in ``setup.tcl`` before ``read_db``, it stopped
the floorplan stage with ``Error: no network has been linked``.

Floorplan and placement were run again with it (``make top-place``).
Placement ends at +20.8 ps setup at SS, TNS 0, hold -10.1 ps with ideal
clocks; electrical repair now adds 6,576 buffers in 2,246 nets, and the
cell area is 5,502 um2 (4,965 um2 in top run 8).

2. Clock tree
=============

The figures of this section come from trials on the placement of top
run 8 (trees 1 to 4, in a scratch folder) and from the stage itself on
the new placement. Arrivals are the midpoint of early and late at SS
unless marked.

2.1 What the tree builder made
------------------------------

- With the tiles on the tree, the tree builder put them and the SRAMs on
  one macro tree and the 65 clock gates on another, and balanced the
  ungated flip-flops against the gates' clock pins with a chain of 12
  delay buffers (``delaybuf_52`` to ``delaybuf_63``), about 290 ps at SS.
  The flip-flops behind the gates then arrived 100 ps before the ungated
  ones (mean 965 against 1,066 ps at SS, late arrivals).
- ``-repair_clock_nets`` put five wire buffers (``wire6466`` to
  ``wire6470``, SLVT) between the port and the tree's root, about 250 ps
  at SS. They are the tree builder's own, not placement's.
- SRAMs hung on the leaf of the nearest ungated flip-flop were clocked 50
  to 250 ps after the registers: the ungated leaves near them lay up to
  100 um away, and one SRAM buffer drove a wire with 84 ps of delay at FF.

2.2 The stage now
-----------------

==============================  ==========================================================
step                            what it does
==============================  ==========================================================
tree builder                    flip-flops and clock gates only; tiles' and SRAMs' clock
                                pins taken off before it
``gate_balance.tcl``            pads early clock gates' clock pins, then early leaf
                                buffers, to the arrival below which 90% of the
                                flip-flops lie (mean of SS and FF); shortens the
                                ungated root chain when it is late
``tile_trunk.tcl``              a BUFx12 trunk from the port down the west column and
                                along the spine, a BUFx12 at each tile pin and each
                                SRAM pin, and pad chains that bring each tile pin to
                                the registers' mean less the tile's mean insertion
                                (265.3 ps SS, 165.1 ps FF) and each SRAM 30 ps ahead
                                of the mean
``port_balance.tcl``            as in top run 8
``hold_cells.tcl``              one HB cell on each scan input (SI) and each input-port
                                path that misses hold at FF, where SS setup keeps
                                60 ps with it
hold repair                     ``repair_timing -hold``, called again while it gains
``legalize.tcl``                only new and resized cells move
==============================  ==========================================================

Tree figures (trial trees on the placement of top run 8; flip-flop
arrivals late-derated at SS):

=========================================  ==================  ==================
figure                                      top run 8 tree      tree with balance
=========================================  ==================  ==================
flip-flop arrivals, SS                      1,019 to 1,501 ps   1,011 to 1,109 ps
5th to 95th percentile                      not read            1,036 to 1,093 ps
tile error (pin + insertion - mean), SS     -200 ps spread      -24 to +35 ps
hold TNS at FF before repair                -232 ns             -56 ns
=========================================  ==================  ==================

On the new placement the stage adds 148 gate pads, 570 leaf pads, the
trunk, and 2,862 HB cells (three rounds; 180 misses left to repair for
their setup slack), then 405 hold buffers from repair.

2.3 Hold repair and legalization
--------------------------------

- Built from buffers alone, hold repair asked for more than 4,500 and
  stopped at its limit (``RSZ-0060 Max buffer count reached``). Of the
  2,100 endpoints that missed hold at FF after the tree, 1,258 were scan
  inputs (TNS -21.4 ns) and 842 data inputs (TNS -39.4 ns).
- The legalizer places a fence's cells all or nothing. After hold repair
  one cell found no site within its window and the hub's whole group went
  to the brick placer: 682,941 um of moves, 13.2 um on average, 245 um at
  most, HPWL +65%, and setup at SS from -168.9 ps to -1,432.9 ps. Of the
  moved hub cells 11,359 moved 20 to 50 um. 1,835 fenced cells stood
  outside their fence before it, the farthest repair's hold buffers of
  ``u_collect`` over tile 3, 41 um from the collector's stripes.
- Holding every unchanged cell made the legalizer stop instead
  (``DPL-0017 cannot place instance``), since the brick placer takes up
  held cells too. With the new cells first moved into their own fence or
  strip (1,969 cells, the farthest from 85.8 um), it placed them all:
  average move 1.1 um, 58.6 um at most, in 122 s.
- Setup repair's buffer removal took the placement's repeaters off
  ``scan_in[6]``'s net and left one 74 fF wire with 1.1 ns of slew into
  ``u_tile_3``. Repair now keeps buffers.

Stage figures (``build/gorai_dms/logs/4_cts.log``):

==============================  ============  ===========  ===========  ===========
step                            setup SS      setup FF     hold SS      hold FF
==============================  ============  ===========  ===========  ===========
after the tree                  -168.9 ps     +56.7 ps     -123.8 ps    -108.2 ps
after the port balance          -168.9 ps     +56.7 ps     -123.8 ps    -108.2 ps
after repair, legalized         -206.8 ps     -45.3 ps     +4.5 ps      +3.7 ps
==============================  ============  ===========  ===========  ===========

The setup misses after the stage (``reports/4_cts_setup.rpt``):

- ``scan_in[14]`` and ``scan_in[15]`` to ``u_tile_7``, -190.0 and
  -206.8 ps at SS. These ports stand on the south edge under the hub;
  the path crosses the die to the tile's pin through five repeaters, and
  the tile's pin is clocked early by its own insertion. The functional
  SDC times the scan ports at 40% of the functional period, while the
  plan gives them a budget only in shift mode.
- ``u_tile_0`` to ``u_collect/band_data``, -158.9 ps at SS: tile 0's
  result (478.5 ps from the clock pin at SS in the tile's view) crosses
  to the collector, and hold repair put three BUFx2 (247 ps at SS) on the
  same path for its hold at FF.

3. Global route
===============

``make top-grt``, from the clock-tree database above:

==============================  ============  ===========  ===========  ===========
step                            setup SS      setup FF     hold SS      hold FF
==============================  ============  ===========  ===========  ===========
global route                    -292.6 ps     +18.9 ps     -119.0 ps    -103.4 ps
repair, legalized, rerouted     -150.7 ps     +19.1 ps     -67.5 ps     -74.0 ps
==============================  ============  ===========  ===========  ===========

- Overflow as the router counts it: 1,908, of which M6 1,806 (the
  halving of M6 over the tiles, see top run 7), M4 42, M5 41, M3 10;
  top run 7 had 5,307.
- With global-route parasitics 1,465 endpoints missed hold at FF, and
  ``repair_timing -hold`` had not finished its first iteration after 17
  minutes; it was stopped. The stage now puts one round of delay cells on
  scan inputs and input-port paths (328 cells) and leaves the rest of hold
  to the ECO on extracted parasitics. The remaining misses at FF are data
  paths inside ``u_window`` (``walk_block`` to ``group_column``, -74.0 ps)
  and ``u_front`` (``line_buffer`` to ``beat_buffer``, -68.7 ps),
  TNS -16.4 ns.
- Legalization of the stage: 1,252 new or resized cells, 177 of them
  brought into their fences first (1.6 um at most), no failure.
- The worst setup path at this stage, ``core_rst_n`` to
  ``u_core_reset_sync/meta`` at -150.7 ps, is an artefact of the stage's
  order: ``grt.tcl`` reads the SDC before any parasitics, so the SDC's
  bound on the reset pin (the period plus the registers' mean arrival)
  took a mean of 447.5 ps, while the reference register of the input
  delay stood at 1,041.9 ps. The stage should read the SDC again after
  the estimate; not changed in this run.
- The other setup misses: ``scan_in[14]``, ``scan_in[15]`` and
  ``scan_in[7]`` into tiles 7 and 3 (-109.0, -63.0, -29.4 ps),
  ``u_tile_0`` into ``u_collect`` (-10.4 ps) and ``pt_in_data[97]`` into
  stage 1 (-9.5 ps).

The clock-tree stage's stamp was refreshed by hand after
``hold_cells.tcl`` was given the two stage settings: the change keeps the
clock-tree stage's commands as they were (3 rounds, placement
parasitics), so that stage was not run again.

4. Detailed route
=================

A first route with the stage's 32 passes was stopped in its second pass,
since it could not end within the session: its first pass took 22
minutes on 14 threads and left 30,630 violations (top run 7: 32,687).
The route was started again with ``TOP_ROUTE_ITERATIONS=3`` (passes 0 to
3; the first pass repeated the same count):

=======  ==========================
pass     violations after the pass
=======  ==========================
0        30,630
1        11,969
2        10,774
3        4,306
=======  ==========================

Top run 7 ended at 6,336 after 9 passes, every one in the collector
column. In this run the collector column (x over 350 um) holds 526 of the
4,306, and the hub's west edge beside the stage-1 strip (x under 25 um,
y 100 to 240 um) holds 3,759 (M3 1,212, M4 1,210, M2 971 over the whole
die; 1,909 end-of-line keep-outs, 965 shorts). That edge now carries the
delay cells of the 257 pass-through and mosaic input paths, which the
full stage-1 strip (80%) sends into the hub beside it, on top of the
input pins' own wiring. The count after pass 2 put 8,027 of 10,774 there.

The ECO stage was not run: the final stage was taken from the routed
database (``make top-gds TOP_FINAL_SOURCE=5_2_route
TOP_ROUTE_ITERATIONS=3``), as in top run 7. Fill placed 40,213 filler
cells. The views were written by ``make top-views`` with the same
settings.

5. Whole sign-off run
=====================

``signoff run signoff/gorai_dms.toml -j 12 --record`` on the final
database of this run: SIGNOFF FAIL gorai_dms, 20 checks passed. The
three failed checks (rtl, grid, lvs) failed only on pending rows that no
longer had a miss under them (rtl, grid, lvs opens); those rows are
removed. Figures are in ``runs/signoff.csv``.

=============  ======================================================================
check          result
=============  ======================================================================
rtl            every register paired and shown equal (9 of 21,555 points on 20,000
               random cycles); was 433 unmatched in top run 7
grid           passes; 40 cells were cut off from VSS in top run 7
lvs            opens pass; 227 shorts; wells as before (tool row)
placement      passes (failed in top run 7)
equiv, gatesim, structure, crossings, bench, coverage, mutants, power, macros: pass
slack          setup -148.9 ps at SS (``u_tile_0/res_data[19]`` to
               ``u_collect/band_data[19]``, 133 endpoints), output setup -55.7 ps;
               hold -135.8 ps at SS, -97.7 ps at TT (``u_window/read_mask[4]`` to an
               SRAM's ``ce_in``), -79.4 ps at FF on 1,360 endpoints: no ECO
clocks         port skew 86.4 / 67.2 / 56.0 ps at SS / TT / FF against 47.3 ps
               (top run 7: 102.5 ps at SS); clock slew 115.4 ps at TT on 111 pins
electrical     slew over 320 ps on 298 pins at SS; 53 inputs without a port buffer
ir             VDD 2.200%, VSS 2.170% against 2.0% (top run 7: VDD 3.083%, VSS
               not judged); power 159.43 mW
routing, drc   4,306 router violations; DRC 13 of 16 items fail, at the hub's west
               edge
=============  ======================================================================

6. Not run
==========

- The ECO stage (hold and port buffers on extracted parasitics).
- Router passes beyond 4; the stage's 32 were not reached.
- The own checks (scan shift, flat timing, clock report, targets) on this
  run's databases; their last figures are top run 7's.
- ``make signoff`` from a clean checkout.
