.. ======================================================================
.. top_10_branch_balance.rst    Top run 10, from the clock tree to sign-off
.. ======================================================================

=====================================================================
Top run 10: clock branches balanced on routed estimates, hold on tiles
=====================================================================

Top run 10 starts from the placement of top run 9 (same synthesis,
floorplan and placement databases, rebuilt from the same inputs) and the
tile of top run 8. It changes the clock-tree, global-route and ECO
stages after reading top run 9's sign-off paths.

1. What top run 9's sign-off showed
===================================

The sign-off database of top run 9 was read again in OpenROAD, one
corner at a time with the sign-off's own SPEF and Liberty, by scratch
scripts that are not kept. Failing endpoints grouped by start and end:

- Hold at SS (485 endpoints, -135.8 ps): 256 from ``u_front/store_data``
  into the line-buffer SRAMs, 100 from ``u_regs`` staging into the weight
  SRAMs, and the rest into the SRAMs or between hub registers. The SRAMs'
  clock pins arrived 893 to 955 ps at SS against the registers' mean of
  903.6 ps, where the plan wants 30 ps before it. The tiles' pins, with
  their 265.3 ps of insertion, stood 35 to 86 ps late at SS. The pad
  chains ahead of each branch (7 to 30 BUFx4) were chosen on placement
  parasitics, and came out 25.0 to 26.6 ps a pad at SS and 14.4 to 15.4
  ps at FF once routed.
- Hold at FF (1,360 endpoints, -79.4 ps): most between hub registers
  whose clock gates' branches came out up to 127 ps apart (for example
  ``u_window/previous_word`` at 482 ps and ``g_stream[7].inputs`` at
  609 ps at FF); the global-route stage gave delay cells only to scan
  inputs and input ports.
- Setup at SS (133 endpoints, -148.9 ps): 95 from tile 0 and the rest
  from tiles 1, 4, 6 and 7 into ``u_collect/band_data``. The tile's output
  drives about 20 fF to the first repeater (512.7 ps from its clock pin
  at SS), and three hold buffers that the clock-tree stage had put at the
  D pin, which all eight tiles share through the collector's mux, cost
  the far tile 142 ps.
- Port skew: 112 of 844 port registers further than 47.3 ps from the
  registers' mean at SS, the worst the pass-through's stage-2 registers
  (+36 to +56 ps on average by clock gate, 86.4 ps at worst), whose gates
  have no pads ahead of them to take out.
- Clock slew over 60 ps at TT on 111 pins, behind four leaf drivers
  whose registers saw 85.6 to 126.7 ps at SS.

2. Changes
==========

Clock-tree stage (``hold_cells.tcl``)
    A hold miss on a path out of a tile takes its delay cell on that
    tile's own branch, at the first pin after the tile's output, not at
    the shared D pin. The stage then added 3,433 delay cells (top run 9:
    2,860), repair after them added fewer cells (18 resized against 144),
    and the stage ended at 6,252 um2 (6,301) with setup TNS -0.93 ns at SS
    (-4.47 ns); WNS -206.8 ps and hold +4.5/+3.7 ps as before.

Global-route stage (``grt.tcl``, ``branch_balance.tcl``)
    - The SDC is read once the global-route parasitics are in, so that
      the reset pins' bound counts from the right mean arrival.
    - After setup repair, each tile and SRAM branch moves by whole pads
      (taken out or put in) to the move that gives the largest least
      slack over the paths the macro launches and captures, setup and
      hold, at both corners; the step of a pad is measured on the
      branch's own chain. Port registers' clock gates and leaves move
      toward the registers' mean where their own registers' least slack
      allows.
    - Hold delay cells go on every miss whose setup pays for one, not
      only scan inputs and input ports.
    - Three trials stopped with ``[ERROR EST-0104] inconsistent
      parasitics state``: pads taken out and put in through the database
      (``odb::dbInst_destroy``, ``dbInst_create``) leave the global-route
      estimate inconsistent, inside an incremental global route as well
      (scratch tests C and D stopped at the next ``insert_buffer`` or
      ``repair_timing``). The resizer's ``remove_buffers`` with one
      instance name and ``insert_buffer`` keep it in step;
      ``insert_buffer`` crashed (SIGFPE in ``Opendp::pointOffMacro``) in a
      session that had not yet run ``repair_timing``, so the branches
      come after setup repair.

ECO stage (``eco.tcl``)
    Setup sizing (threshold swaps and upsizing, no buffers),
    ``repair_design`` for slew and capacitance, the same branch balance on
    the extracted parasitics, one size up for clock drivers whose register
    pins see more than 75 ps at SS, a buffer on every input port that
    meets logic directly, and delay cells (else BUFx2 chains) for every
    hold miss that setup pays for, a tile's on its branch. A trial on top
    run 9's routed database (scratch copy, 8 threads) took setup at SS
    from -148.9 to -34.7 ps by sizing alone (801 threshold swaps, 91
    upsizes), planned 62 pad moves, and then put in 967 delay cells and
    498 BUFx2; it rerouted 5,407 nets, and its router's first pass over
    the whole die took 33 minutes and left 34,588 violations. It was
    stopped there. The ECO's pass count is now a setting of its own
    (``TOP_ECO_ROUTE_ITERATIONS``).

3. Stage results
================

============================  ==========  ==========  ==========  ==========
stage (SS setup, hold)        setup WNS   setup TNS   hold SS     hold FF
============================  ==========  ==========  ==========  ==========
global route                  -154.7 ps   -0.76 ns    -66.2 ps    -56.7 ps
after setup repair            -45.2 ps    -0.08 ns    -66.2 ps    -56.7 ps
after branch balance          -22.3 ps    -0.07 ns    -64.2 ps    -53.8 ps
after hold cells (568)        -18.5 ps    -0.03 ns    -9.1 ps     -25.2 ps
top run 9 after repair        -150.7 ps   -0.48 ns    -67.5 ps    -74.0 ps
============================  ==========  ==========  ==========  ==========

The branch balance took one pad from tile 0, put 1 to 3 pads ahead of
tiles 1, 2, 4, 5, 6 and 7, took 1 or 2 pads from each of the ten SRAMs
(21 moves), and put 6 pads ahead of 4 port-register leaves. The
stage-2 gates of the pass-through have no pads to take out; their port
registers stay up to 91.6 ps from the mean on this estimate. Global
route overflow 2,095 (top run 9: 1,908), all but a few on M6 over the
tiles, where the router halves M6 (``grt.tcl``); cell area 6,290 um2.

4. Detailed route
=================

``make top-route TOP_ROUTE_ITERATIONS=4`` (5 passes, 14 threads):
29,372, 11,060, 10,636, 3,971 and 2,993 violations after passes 0 to 4
(17.8, 21.2, 11.5, 14.4 and 14.4 minutes); top run 9 left 4,306 after 4
passes. Of the 2,993, 2,973 lie at the hub's west edge (x under 25 um,
1,061 and 1,235 of them at y = 190 to 210 um, x = 10 to 16 um), 15 in
the collector column. The box x = 8 to 18 um, y = 178 to 212 um holds
306.8 um2 of cells in its 340 um2: 455 flip-flops, 420 hold buffers of
the clock-tree stage's repair (BUFx2) and 400 delay cells (HB1 to HB4).
The hold cells of ``u_window``'s registers crowd it.

Extracted (``extract.tcl``, OpenROAD's extraction with the platform's
rules, both corners read as SPEF):

========  ==========  ==========  ==========
corner    setup WNS   setup TNS   hold WNS
========  ==========  ==========  ==========
SS        -140.7 ps   -1.46 ns    -74.1 ps
FF        +216.5 ps   0           -44.7 ps
========  ==========  ==========  ==========

The worst setup path runs from tile 7, the tile nearest the collector,
to ``u_collect/band_data[13]``: the tile-branch delay cells that the
clock-tree stage put in for hold at FF (an HB2xp67 and an HB4xp67, 151.7
and 197.4 ps at SS) and a BUFx2 hold buffer (88.6 ps) stand on it. The
delay cells were chosen on placement parasitics against a setup floor
of 60 ps at SS, and cost three times as much at SS as they give at FF.

5. ECO
======

The ECO stage did not run to its end, twice:

- ``repair_design`` stopped with ``[ERROR RSZ-0074] Failed to build tree
  from global routes for pin 'u_front/_5444_/Y' and net 'u_front/_2189_'``
  (it builds each net's tree from the incremental global route).
- Without it, the branch balance planned to take 3 or 4 pads from each
  tile and SRAM branch (every branch's least slack +1.3 to +83.4 ps
  expected), and the resizer's ``remove_buffers`` then stopped the
  incremental global route with ``[ERROR GRT-0703] No segment was found
  in the routing that connects to the pin position``.

``eco.tcl`` now leaves ``repair_design`` out and edits the pads through
the database, as the trial on top run 9 did; it was not run again in this
session. The final stage took the routed database
(``make top-gds top-views TOP_ROUTE_ITERATIONS=4
TOP_FINAL_SOURCE=5_2_route``).

6. Whole sign-off run
=====================

``signoff run signoff/gorai_dms.toml`` (signoff 1.6d) on the final
database and GDS written from ``5_2_route``: SIGNOFF FAIL, 22 checks
passed. The one failed check is ``record``: the run's hold slack and
wire length moved beyond 2% of the figures that top run 9 wrote to
``runs/signoff.csv``; they were renewed by ``signoff run ... --record
--only slack,routing`` (section 7). Every other miss is open under its
pending row.

==================  =====================================  =====================================
item                top run 9                              top run 10
==================  =====================================  =====================================
setup, SS           -148.9 ps, 133 endpoints, -6.42 ns     -140.7 ps, 54 endpoints, -1.20 ns
output setup, SS    -55.7 ps (scan_out), 4 endpoints       -65.0 ps (scan_out), 7 endpoints
hold, SS            -135.8 ps, 485 endpoints               -74.1 ps, 315 endpoints
hold, TT            -97.7 ps, 862 endpoints                -53.5 ps, 395 endpoints
hold, FF            -79.4 ps, 1,360 endpoints, -37.4 ns    -44.7 ps, 538 endpoints, -6.45 ns
port skew, SS       86.4 ps (112 of 844)                   91.7 ps (179 of 844)
clock slew, TT      115.4 ps on 111 pins                   115.8 ps on 121 pins
signal slew, SS     298 pins over 320 ps                   312 pins
input ports         53 without a buffer                    52
routing items       4 of 38 pass                           4 of 34 pass
DRC items           3 of 16 pass                           3 of 13 pass
LVS shorts          227                                    144 (one VDD to VSS)
IR VDD / VSS        2.200% / 2.170%                        2.189% / 2.158%
power               159.43 mW                              159.18 mW
cell area           6,325 um2                              6,290 um2
==================  =====================================  =====================================

Passing as in top run 9: rtl, equivalence, gate simulation, grid,
placement, power, crossings, bench, coverage, mutants, macros, sdc,
constrained, exceptions, corners, structure, size and design. The lvs
``wells`` item reports the tiles' 2,032 n-wells again (tool row).

Hold at SS into the SRAMs (-74.1 ps, the line-buffer SRAM 4) and the
tile 7 setup miss are what the ECO's branch balance was to take up; the
ECO planned to take 4 pads from that SRAM's branch and 4 from tile 7's
(section 5).

7. ECO, third attempt (after the sign-off run)
==============================================

With ``repair_design`` left out and the pads edited through the database,
``make top-eco TOP_ROUTE_ITERATIONS=4 TOP_ECO_ROUTE_ITERATIONS=3`` ran to
its end: 57 threshold swaps, 63 pads taken from the tile and SRAM
branches, 2 pads on port-register leaves, the four stage-2 gates of the
pass-through moved one stage up, 4 clock drivers upsized, 52 input-port
buffers, 457 delay cells and 6 BUFx2 for hold, none kept. It rerouted
2,472 nets; the router left 13,083, 4,907, 4,572 and 3,034 violations
after its 4 passes (the routed database had 2,993). On its own
extraction (``extract.tcl``, ``5_3_eco_extract.log``):

========  ==========  ==========  ==========
corner    setup WNS   setup TNS   hold WNS
========  ==========  ==========  ==========
SS        -116.4 ps   -0.17 ns    +10.6 ps
FF        +94.3 ps    0           +1.7 ps
========  ==========  ==========  ==========

Hold is met at both corners on this extraction (the routed database:
-74.1 ps at SS, -44.7 ps at FF). No sign-off run, final database or GDS
was made from the ECO's database in this session, so the sign-off
figures of section 6 stay those of the routed database.

8. Sign-off of the ECO database
===============================

``make top-gds top-views TOP_ROUTE_ITERATIONS=4
TOP_ECO_ROUTE_ITERATIONS=3`` wrote the final database, GDS and views from
``5_3_eco`` (the default ``TOP_FINAL_SOURCE``), and ``signoff run
signoff/gorai_dms.toml`` (signoff 1.6d, 8 threads, about 20 minutes) ran
on them: SIGNOFF FAIL, 22 checks passed, the failed one again
``record`` (hold and setup slack moved from the figures of section 6),
renewed by ``signoff run signoff/gorai_dms.toml --record --only
slack,routing --out build/signoff/gorai_dms_record``.

==================  =====================================  =====================================
item                routed database (section 6)            ECO database
==================  =====================================  =====================================
setup, SS           -140.7 ps, 54 endpoints                -20.7 ps, 7 endpoints, -0.08 ns
                                                           (mos_valid to u_front/queue_count[1])
output setup, SS    -65.0 ps (scan_out[15]), 7 endpoints   -112.6 ps (scan_out[14] from
                                                           u_tile_7/scan_out[0]), 1 endpoint
hold, SS / TT / FF  -74.1 / -53.5 / -44.7 ps               +11.2 / +9.0 / +1.7 ps (met)
setup, TT / FF      not recorded                           +14.7 / +92.3 ps
port skew, SS       91.7 ps (179 of 844)                   77.0 ps (65 of 844)
port skew, TT / FF  72.1 / 60.6 ps                         65.1 / 57.7 ps (37 and 24 of 844)
clock slew, TT      115.8 ps on 121 pins                   111.5 ps on 118 pins
signal slew         312 pins at SS, 6 at TT, 1 at FF       314 pins at SS (u_collect hold cells,
                                                           539 ps), 6 at TT, 2 at FF
input ports         52 without a buffer                    all buffered (item passes)
router violations   2,993                                  2,961 (742 shorts)
DRC                 10 of 13 rule items fail               8 of 13 fail, 337 markers, all at the
                                                           hub's west edge
LVS shorts          144 (one VDD to VSS)                   129 (one VDD to VSS)
IR VDD / VSS        2.189% / 2.158%                        2.193% / 2.159%
power               159.18 mW                              159.09 mW
cell area           6,290 um2                              6,318 um2
==================  =====================================  =====================================

The ECO met hold at every corner and took the tile 7 setup miss away
(its branch lost its pads). What is left is the hub's west edge: the
router's violations, the DRC markers and the LVS shorts lie at x = 3 to
17 um, y = 164 to 208 um, where the pass-through's stage-1 registers and
u_window's registers stand with their hold cells. The output miss at
scan_out[14] is the functional mode's budget on a scan port (the tile's
last scan flip-flop straight to the port), which the plan budgets only
in shift.
