.. ======================================================================
.. top_21_scan_enable.rst    Top run 21, scan_en timed in shift mode
.. ======================================================================

============================================
Top run 21: scan_en timed in shift mode
============================================

Top run 21 is top run 20's flow built from an empty build folder (the
machine had been replaced) on tile run 7, whose views carry the setup and
hold arcs of ``scan_en``. The top's shift SDC leaves ``scan_en`` free
(commit 79fcacd), so that sign-off times it into the SE pin of every scan
flip-flop, the test enable of every clock gate and the tiles' ``scan_en``
pins at the shift clock, with its 40% input budget. The stages up to the
route stage are unchanged: they read only the functional SDC, where
``scan_en`` stays at 0, and the tile's new arcs start at that pin. The
ECO (``eco.tcl``) now also lists the hold misses from ``scan_en`` with the
pin freed, at the margin of paths from an input port (20 ps).

Stages to global route
======================

Each stage ran on 8 threads, beside the tile's sign-off: floorplan
3 min, placement 16, tree stage 16, global route 20.

==============================  ===============  ===============
stage                           top run 20       top run 21
==============================  ===============  ===============
placement, setup SS             +83.1 ps         +83.1 ps
tree stage, after repair, SS    not read         -58.0 ps
tree stage, hold SS / FF        not read         +6.5 / +1.2 ps
global route, setup SS          +9.6 ps          +9.6 ps
global route, hold SS / FF      +7.0 / +2.5 ps   +6.6 / -0.8 ps
global route overflow           1,241            1,310
hold cells at global route      not read         197
cell area at global route       5,925 um2        5,923 um2
==============================  ===============  ===============

Top run 20 took its tile and synthesis from top run 19's build, and this
run built both again. Setup agrees at placement and at global route;
hold at FF and the overflow differ, for a cause that was not read.

scan_en in shift mode, before the ECO
=====================================

``scripts/scan_enable_report.tcl`` on the tree stage's database
(``4_cts.odb``, placement estimates, shift SDC) lists every endpoint that
``scan_en`` reaches (``build/checks/scan_enable/gorai_dms_cts.log``):

==================  =========  ====================  ====================
endpoints           count      hold SS / FF          setup SS
==================  =========  ====================  ====================
SE pins             5,729      -15.6 / -13.6 ps      +3,046.7 ps
                    (hold)     (2 / 8 negative,
                               31 under 20 ps at FF)
test enables        65         +344.5 / +173.6 ps    +3,029.3 ps
tile scan_en pins   8          +698.7 / +391.8 ps    +3,103.1 ps
==================  =========  ====================  ====================

The worst SE pins belong to the line buffers' read registers
(``u_linebuf/g_buffer[1].read_word``), on a gated branch clocked late.
The tree stage and global route repair hold in the functional mode,
where ``scan_en`` is constant, so these endpoints are left to the ECO.
The hold count (5,729) is below the setup count (5,815) because the
``cfg_clk`` registers are reached across clocks, where hold is not
checked.

Route stage
===========

The route stage (``make top-route``, 14 threads) started at 13:48 and was
stopped by hand at 16:17, after 149 minutes, so that the sitting could
end between runs. The run has no routed database. From ``5_2_route.log``:

=======================  ===============  ===============  ==============
pass                     top run 19       top run 21       elapsed
=======================  ===============  ===============  ==============
1                        25,113           22,768           75 min
2                        5,534            14,729 at 50%    56 min, cut
=======================  ===============  ===============  ==============

The first pass took 75 minutes (top run 19's whole stage took 145), and
the second had reached half of its work after 56 minutes. The slower
passes were not diagnosed: the congestion map and the violations'
places were not read. Beside the router only short sessions of one or two threads ran.

Route stage, second start
=========================

The route stage was started again on the same global-route database in
the next sitting (``make top-route``, 14 threads, alone on the machine
until its end), and ran to its end in 5 h 34 min (16:36 to 22:10). Each
pass repeated the stopped run's counts where both reached (22,768 after
the first, 14,729 at half of the second), as the router's result is fixed
at a fixed thread count. From ``5_2_route.log``:

=======  ===============  ===============  ==========
pass     top run 20       top run 21       elapsed
=======  ===============  ===============  ==========
1        23,085           22,768           74 min
2        4,495            4,282            124 min
3        3,485            3,363            67 min
4        244              169              52 min
5        36               36               14 min
=======  ===============  ===============  ==========

Top run 20's stage took 3 h 32 min beside other runs and top run 19's
2 h 25 min alone; this one took 5 h 34 min alone on the machine. The passes' counts are close to top run
20's, so the extra time lies in the work a pass does, not in how many
violations it meets. Within each pass a few tenths of the router's
progress took most of the time (in the second pass, 0 to 10%, 20 to 30%,
50 to 60% and 70 to 80% took 13 to 14 minutes each, the other tenths 1
to 3).

Where those tenths lie was read afterwards from the log and from the
router's source (OpenROAD's ``FlexDR::optimizationFlow`` and
``getBatchInfo``, as published; the installed build's own source was not
read). A whole-die pass splits its workers into four groups by the
parity of their column and row, and runs the groups one after another,
each as a sweep of the columns from west to east; the progress lines
count finished workers. Each quarter of the progress is therefore one
sweep of the die, and the slow tenths are the start of each quarter:
0 to 10% is the west 40% of the first sweep, 50 to 60% the same of the
third, while 25 to 30% and 75 to 80% take the west 20% of the second and
fourth. The tenths that hold only the east 40% of a sweep (40 to 50%,
90 to 100%) were fast. The slow region is thus the west fifth of the
die: the hub, 88.9 um wide, which holds 21,909 of the top's cells in its
fence (``2_floorplan.log``) beside the line buffers' and weight banks'
SRAMs. The router's time follows the top's own cells, and the tiles'
area, crossed only on M6 and M7, costs little. The ECO's router of this
run showed the same pattern in its first pass (17 to 19 minutes for
0 to 10%, 20 to 30%, 50 to 60% and 70 to 80%, about 4 for each other
tenth). Why this run's passes take longer than top run 19's was not
read.

At global route M6 over the tiles was
75% used with an overflow of 1,257, and the busiest M6 cut across the
north row (x = 310.6 um) held 2,082 of 2,146 tracks, 97%
(``5_1_grt_congestion.rpt``); M7 over the tiles was 4% used, since the
crossing nets run east to west and M7 is vertical.

The floorplan check on a final database written from the route stage
(``TOP_FINAL_SOURCE=5_2_route``, fill only; ``make check-top-floorplan``,
log ``build/checks/floorplan/gorai_dms.log``) passes every item but
utilization: 47.7% of 11,805 um2 of fences and strips (5,628 um2 of
cells) against 54% +- 6; hub 50.9%, stage-1 strip 54.2%, collector
47.4%. Chains (1,432, 1,432, 1,432, 1,433 and 86 flip-flops), macros
(18, no fault), orientation, channels, pin sides, keep-outs and routing
layers pass.

Sign-off of the route stage
===========================

The final stage wrote the route stage's database with fill only
(``make build/gorai_dms/6_final.gds TOP_FINAL_SOURCE=5_2_route``), and
``signoff run signoff/gorai_dms.toml --out build/signoff/gorai_dms_route``
(signoff 1.6d, no ``--record``) judged it in 41 minutes: SIGNOFF FAIL, 22
checks passed; failed crossings, routing, drc, lvs, slack, clocks,
electrical and record. Slack, clocks, electrical, routing, drc, the lvs
shorts and the record are the ECO's work, as on the route stages of top
runs 17 and 19; the ECO has not run on this database.

========================================  ==========================================
item                                      top run 21, route stage
========================================  ==========================================
setup, func, SS                           +13.1 ps
hold, func, SS / TT / FF                  -5.1 / -14.1 / -13.2 ps (2 / 8 / 20
                                          endpoints; worst u_seq/bank_address[4]
                                          into SRAM bank 0's addr_in[4])
setup, shift, SS                          +3,079.0 ps
hold, shift, SS / FF                      -7.9 / -13.3 ps (4 / 29 endpoints;
                                          worst scan_en into
                                          u_linebuf/g_buffer[1].read_word[42] SE)
port skew, func, SS                       58.4 ps (limit 47.3; 19 of 846 port
                                          registers over)
slew over 320 ps, SS                      81 pins (worst u_passthru/_0917_/Y,
                                          443.6 ps)
input ports with no buffer                52
routing / drc                             36 router violations; 4 markers of
                                          M4.S.2 at x = 32.2 and 374.6 um
lvs                                       7 shorts (collector column at
                                          x = 373 to 379 um, two pt_in_data
                                          ports); wells: 2,032
IR, worst rail                            1.670%
power, peak workload                      156.69 mW
========================================  ==========================================

``scan_en`` in shift mode
-------------------------

``scripts/scan_enable_report.tcl`` on the same database with sign-off's
SS and FF parasitics (``build/checks/scan_enable/gorai_dms_route.log``):

==================  =========  ======================  ============
endpoints           count      hold SS / FF            setup SS
==================  =========  ======================  ============
SE pins             5,729      -7.1 / -13.8 ps         +3,093.5 ps
                               (2 / 9 negative; 31
                               under 20 ps at FF)
test enables        65         +349.2 / +175.6 ps      +3,077.9 ps
tile scan_en pins   8          +731.0 / +409.9 ps      +3,140.5 ps
==================  =========  ======================  ============

The misses stand where the tree stage's estimate put them (the line
buffers' read registers, -13.6 ps at FF there). The ECO lists each SE
pin under 20 ps and gives it a delay cell.

Crossings in shift mode
-----------------------

crossings failed one item, ``unlisted/shift``: the two reset
synchronizers' inputs (``core_rst_n``, ``cfg_rst_n``) and the bridge's
reset (``u_regs.cfg_rst_late_n``) had no entry in shift mode. The check
takes ``scan_en`` as 0 in every mode; with the earlier shift SDC, which
held it at 1, those paths did not exist in shift mode, and the three
entries named the functional mode alone. They now name both modes
(``signoff/gorai_dms.toml``), and ``signoff run --only crossings --out
build/signoff/gorai_dms_crossings`` on the same database passes 8 of 8
items.

lvs wells, tried again
----------------------

The ``wells`` item reports the same 2,032 n-wells inside the tiles on
this GDS (signoff 1.6d, the installed version), and ``make
check-tile-wells CHECK_TOP_SIGNOFF=build/signoff/gorai_dms_route``
passes: all of them are the tiles' own (8 x 254).

ECO
===

The ECO (``make build/gorai_dms/5_3_eco.odb``, 14 threads, alone on the
machine) started at 23:47 on the route stage's database, in the sitting
after the route stage's sign-off, whose build folder it found. Its
edits, from ``5_3_eco.log``, beside top run 20's (``scan_en`` held there):

========================================  =====================  ======================
figure                                    top run 20             top run 21
========================================  =====================  ======================
route stage, setup SS (ECO's extraction)  +22.3 ps               +14.3 ps
route stage, hold FF                      -14.5 ps               -13.2 ps
hold misses from ``scan_en`` listed       (not timed)            52
hold delay cells / BUFx2 added            148 / 4                450 / 113
hold misses kept                          (not read)             1
input ports buffered                      52                     52
port drivers upsized                      154                    145
cells changed / neighbours moved          669 / 1,696            1,403 / 3,392
nets rerouted                             3,328                  5,292
========================================  =====================  ======================

The one miss kept is ``u_front/descriptor_count[1]$_SDFF_PN0_/D``, whose
setup slack (83.0 ps) could not pay for the buffers it needed. A port
clock gate moved by one hop took the port registers' clock distance from
58.4 to 32.4 ps on the ECO's estimate. How the 563 hold cells split
between functional and ``scan_en`` endpoints was not read; the log
prints only the totals.

The router's passes, from ``DRT-0199`` and ``DRT-0267``:

=======  =====================  =====================  ==========
pass     top run 20             top run 21             elapsed
=======  =====================  =====================  ==========
1        10,000                 10,921                 100 min
2        2,398                  2,255                  105 min
3        2,242                  2,114                  72 min
4        93                     103                    49 min
=======  =====================  =====================  ==========

The first three passes route the whole die and take as long as the route
stage's (the hub's share again, see above); with about twice top run
20's rerouted nets, the first four passes alone took 5 h 26 min against
top run 20's 3 h 28 min for its whole router. At 05:24 the fifth pass
had started on 103 violations.
