.. ======================================================================
.. top_19_clean_rebuild.rst    Top run 19, west strip at 18%, clean build
.. ======================================================================

=====================================================
Top run 19: west strip at 18%, from an empty build
=====================================================

Top run 19 is top run 18's flow (the weight banks' gap on the spine and
the clock-gate clusters within 40 um) with the west strip filled to 18%
of its rows (commit aeed32c). The machine had been replaced and every
build folder was lost, so both levels were built again from the
committed files into an empty build folder, on 8 threads a stage and 14
for the top's detailed router, from commit bbfdc31 (the records of
top runs 17 and 18 only beyond aeed32c).

Tile
====

The tile was built from synthesis to its views again (tile run 6's
inputs). Its whole sign-off (``signoff run signoff/dms_tile.toml``,
signoff 1.6d) ends SIGNOFF PASS dms_tile, 27 checks passed, and its
``record`` item passes: every figure equals the one recorded from tile
run 6 (setup +7.8 ps, hold +6.5 ps, 38,089 cells, cell area
5,206.5 um2, power 4.4869 mW), so the rebuild repeats the tile exactly.
Its detailed router took 25 min and its ECO router ended with 0
violations.

Stages to global route
======================

===========================  ===============  ===============  ===============
stage                        top run 17       top run 18       top run 19
                                              (strip at 25%)   (strip at 18%)
===========================  ===============  ===============  ===============
placement, setup SS          +83.3 ps         +37.7 ps         +83.1 ps
tree, register mean SS       864.1 ps         861.0 ps         902.8 ps
tree, after repair, SS       -57.8 ps         -82.3 ps         -165.6 ps
tree, hold SS / FF           +7.5 / +0.9 ps   +3.7 / +0.1 ps   +7.1 / +1.3 ps
port registers from mean,    65.3 ps          45.4 ps          85.1 ps
tree stage estimate, SS
clock nets with the trunk    1,158            1,299            1,303
rule (tree stage)
global route, setup SS       +1.1 ps          -82.1 ps         -12.7 ps
global route, hold SS / FF   -1.4 / +1.6 ps   +5.8 / -1.0 ps   +11.5 / +4.9 ps
hold cells at global route   71               137              77
global route overflow        1,297            1,198            1,170
(M6 over the tiles)          (1,259)          (1,180)          (1,159)
cell area at global route    5,877 um2        5,906 um2        5,918 um2
===========================  ===============  ===============  ===============

With the taller strip the hold cells of the input paths found room in
it: global route brought one cell into the strip (85.4 um), against 6
in top run 18, and the 5 ``pt_in_data`` misses are gone. Global route
ends with 2 setup misses at SS, both in the functional mode from tile
7's scan outputs to the ports ``scan_out[15]`` (-12.7 ps) and
``scan_out[14]`` (-7.2 ps), whose required time follows the reference
register's clock.

The register mean rose by 42 ps. Read on the global-route database
(``5_1_grt.odb``): the hub's clock gate ``u_window/u_shift_gate`` at
(21.3, 169.8 um) is fed from the root (221.3, 286.5 um) over the tree's
branch buffer ``clkbuf_1_1_1_core_clk`` at (288.7, 285.7 um), which the
tree builder placed between the hub's gates and the collector's; the
clock then runs south to y = 171 um and west across the tiles to
x = 10 um through 8 wire buffers, about 150 um further than the
straight way. The tree's top levels are not yet steered by side.

Route stage
===========

The route stage (``5_2_route.log``, 14 threads) took 145 minutes
(detailed router 02:24:52 elapsed) at a peak of 27.9 GB, with 25,113,
5,534, 4,189, 536 and 130 violations after its 5 passes (top run 17:
24,855, 5,708, 4,140, 376 and 143). Read from ``5_2_route_drc.rpt`` in
20 um squares: none stands at the weight banks' ends (top run 17: 50),
115 stand in the collector column (x = 340 to 400 um; 50 of them at
x = 360 to 380, y = 160 to 180 um), 11 at the hub's west side (x = 20
to 40, y = 100 to 120 um) and 4 at the die's west edge (y = 140 to
160 um). By type: 57 end-of-line keep-out, 29 shorts, 25 metal
spacing, 10 end-of-line spacing and 9 cut spacing; by layer 52 on M3,
35 on M2, 21 on M5, 12 on M4 and 9 on V3 and V4.

Sign-off of the route stage
===========================

There was no time for the ECO (about 2 hours on top run 17) in this
sitting, so the route stage's database was taken to sign-off without
it: ``make TOP_FINAL_SOURCE=5_2_route build/gorai_dms/6_final.gds
build/gorai_dms/views/gorai_dms.lef`` (fill, final database, GDS and the
views, each corner in a session of its own), then ``signoff run
signoff/gorai_dms.toml --record`` (signoff 1.6d) with the tile's run of
this rebuild beside it. The top ended SIGNOFF FAIL: 22 passed; failed:
ir, slack, clocks, electrical; open: routing, drc, lvs. ``record``
wrote this run's 18 figures to ``runs/signoff.csv``.

=========================  ============================  ============================
item                       top run 19, route stage       top run 17, route stage
=========================  ============================  ============================
setup, SS                  -13.7 ps at the port          +13.5 ps
                           scan_out[15] (tile 7's
                           scan_out[1]), -7.2 ps at
                           scan_out[14]; register
                           paths met
hold, FF                   -7.1 ps on 17 endpoints       -16.3 ps on 50 endpoints
                           (u_regs/req_wdata to weight
                           bank 1's wd_in)
port skew core_clk         83.9 / 61.6 / 50.0 ps at SS   54.2 ps at SS
                           / TT / FF (limit 47.3; 19 of
                           846 registers over)
signal slew                68 pins over 320 ps (worst    46 pins
                           u_regs/_1303_/Y 435.6 ps)
input ports unbuffered     52                            54
routing                    124 in sign-off's count       138 in sign-off's count
                           (router 130), 115 in the
                           collector column
DRC                        9 markers in 3 rules          16 markers
                           (M4.S.2, M5.S.2, V4.S.1-2-3),
                           in the collector column
LVS shorts                 22, at the router's           25
                           violations
IR VDD / VSS               1.970% / 2.124% (VSS fails)   1.704% / 1.712%
power                      156.86 mW                     --
=========================  ============================  ============================

The hold, port skew, slew, port buffer and output-port items are the
ECO's work, as in top run 17, whose ECO database passed all of them.

The IR miss is new. Both rails' peaks stand in the pin channel between
the weight banks' two columns (x = 60 to 72 um), at the south end of
the banks' gap (y = 137 to 141 um, VSS 14.9 mV at ``wire635``, VDD
13.8 mV at ``wire632``), where four of the spine's repeaters
(``wire629``, ``wire632``, ``wire635``, ``wire641``) stand. The drop
falls to 7 mV 4 um north and south of them. Read from
``ir/VSS.current.csv`` over x = 58 to 75 um, y = 100 to 190 um: the
channel's rows reach the grid through M2-M5 via stacks at x = 64.94
and 66.66 um on each row, and through a single M7 strap (x = 65.8 um)
with an M6-M7 via every 5.4 um (135.78 and 141.18 um on either side of
the peak); the top's other M7 straps lie over the banks. So the four
repeaters' current runs along the rows' M1 and M2 rails to two via
stacks and one strap. On top run 17 the banks' gap lay 11 um further
south and the peak drop was 1.711%. Keeping the spine's repeaters out
of the channel's end, or giving the channel more via stacks and M7
connections at the gap, are the candidates; neither has been tried.

The lvs wells item reports the same 2,032 n-wells inside the tiles
(signoff 1.6d); ``make check-tile-wells`` passes on this run's report.

With the pending rows renewed from this run, ``signoff run
signoff/gorai_dms.toml --only ir,slack,clocks,electrical,routing,drc,lvs``
on the same build ends SIGNOFF PARTIAL: each of the seven checks is
open under its row, none fails.

ECO
===

The ECO ran in a later sitting on the same build, with its router
allowed up to 25 passes (commit e31c10a; top run 17's ECO took 5). On
its own extraction of the route stage (``5_3_eco.log``):

===============================  ===============  ===============
ECO                              top run 17       top run 19
===============================  ===============  ===============
setup SS, before the edits       +13.5 ps         -15.9 ps
hold SS / FF, before the edits   +6.2 / -16.7 ps  +9.2 / -7.1 ps
pads taken out of tile and SRAM  39               37
clock branches
port gate and leaf hops          (leaf step:      1 gate, 2 leaves;
                                 54.2 to 30.5 ps) 83.9 to 34.6 ps
input ports buffered             54               52
output-port drivers upsized      96               139
hold delay cells                 28               78
slew buffers                     --               5
changed cells, neighbours        409, 1,012       511, 1,208
nets routed again                2,361 + 15 cut   2,492 + 16 cut
                                 on a pin         on a pin
===============================  ===============  ===============

Its router then ran 10 passes and stopped at the first that left no
violation: 9,963, 2,515, 2,324, 185, 80, 23, 6, 4, 4 and 0, in
2 h 50 min (the first four 43, 48, 28 and 28 min, the other six 24 min
together) at a peak of 29.9 GB. It did not stop with DRT-1231 in any
pass. The ECO's extraction of its result (``5_3_eco_extract.log``) reads
setup +4.0 ps at SS, hold +8.9 ps at SS and -1.1 ps at FF.

Sign-off of the ECO database
============================

The final stage, GDS and views were built from the ECO's database
(``make build/gorai_dms/6_final.gds build/gorai_dms/views/gorai_dms.lef``),
and ``signoff run signoff/gorai_dms.toml --record`` (signoff 1.6d) ran
on them with the tile's run of this rebuild beside it. It ended
SIGNOFF FAIL: 22 passed; failed: routing, drc, lvs, clocks; open: ir,
slack, electrical.

=========================  ============================  ============================
item                       top run 19, after its ECO     top run 17, after its ECO
=========================  ============================  ============================
routing                    0 violations                  49 in sign-off's count
LVS shorts                 0                             15
DRC                        0 markers (the deck on 227    7 markers
                           of the die's 1,131 windows)
setup, worst corner        +1.8 ps at SS, met at every   +11.6 ps at SS
                           corner
hold                       -0.7 ps at FF on 1 of 15,027  +5.0 ps at FF
                           endpoints (the port
                           cfg_addr[1] to
                           u_regs/cfg_addr_q[1], both
                           modes)
port skew core_clk         36.0 ps at SS (limit 47.3)    32.2 ps at SS
clock slew                 37.6 ps at TT                 28.9 ps at TT
signal slew                3 pins over 320 ps at SS      0 pins
                           (worst u_passthru/_0737_/Y
                           326.4 ps, u_collect/_5057_/Y
                           326.3 ps)
input ports unbuffered     0                             0
IR VDD / VSS               VDD passes; VSS 2.105%        1.703% / 1.711%
                           (14.7 mV at wire635, 64.368,
                           138.78 um)
power                      156.89 mW                     156.74 mW
=========================  ============================  ============================

Routing, DRC and the LVS shorts pass for the first time on the top.
Routing, drc and clocks fail only on their pending rows, with nothing
under them, and lvs on its shorts row and on the wells item under its
'tool:' row. The IR miss stays where the
route stage had it, by the weight banks' pin channel; the change for it
is in top run 20. The lvs wells item reports the same 2,032 n-wells
inside the tiles (signoff 1.6d).

Threshold swaps
===============

The ECO's own extraction of its result (``5_3_eco_electrical.rpt``,
``5_3_eco_hold.rpt``) reads three pins over the limit (u_passthru/_0737_/Y,
u_collect/_5057_/Y and u_collect/_5009_/Y, 321.8 to 326.5 ps) and the
same hold endpoint (-1.1 ps); its edits had been chosen on the route stage's extraction,
before its router moved the wires. ``vt_swap.tcl``
(``5_5_swap.odb``) was written for them: it swaps cells between
threshold flavours, which keeps every wire. On this database it swapped
the drivers of 8 nets over 300 ps at SS from RVT to LVT (the three
above among them) and found no swap for the hold miss, whose path is
the port and one HB1xp67 delay cell of RVT, the slowest flavour; that
endpoint is printed as a miss and left. A later step of the same stage
(commit 97c7d29) takes such a path's capture clock one flavour
faster at its last buffer, kept only if nothing else falls under a
margin. Run again on this database, it swapped
``clkbuf_2_1__f_u_regs/cfg_input_clk`` to SLVT: the path went from
-1.1 to -0.7 ps on the ECO's extraction and one other endpoint fell
under the 3 ps margin, so the step undid the swap. The stage's result
is the same 8 swaps, and the sign-off below is of that database.

The final stage, GDS and views were built again from the swaps'
database (``make TOP_FINAL_SOURCE=5_5_swap ...``) and the whole
sign-off run again with ``--record``. It ended SIGNOFF FAIL: 22
passed; failed: routing, drc, lvs, clocks, electrical; open: ir, slack.
Every failed check fails only on a pending row with nothing under it,
electrical's now among them (no pin over the slew limit); lvs also holds
the wells item under its 'tool:' row. Open are the hold miss (-0.7 ps
at FF, unchanged) and IR (VSS 2.105%, unchanged). Setup (+1.8 ps at SS),
port skew (36.0 ps), clock slew (37.6 ps), power (156.89 mW) and cell
area (5,926.7 um2) read as on the ECO's database. ``runs/signoff.csv``
holds this run's figures. The final stage now starts from the swaps'
database by default (commit e92bf59). The rows of routing, DRC, LVS
shorts, clocks and electrical are removed from ``signoff/pending``, and
the slack, ir and lvs wells rows renewed from this run.

Open after this run
===================

- Hold: the port path ``cfg_addr[1]`` misses by 0.7 ps at FF. A cell
  inserted by the ECO would need its router again; the threshold swaps
  have no slower cell on it. Not fixed.
- IR: VSS 2.105% at the weight banks' pin channel; top run 20 carries
  the grid change for it.
- The reroute stage (``5_4_repair``) was not run; with the ECO's router
  ending clean it is no longer in the default flow.
