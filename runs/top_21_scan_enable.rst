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
5        7                      5                      14 min
6        7                      5 (guides)             2 min
7        0                      0 (stubborn tiles)     7 min
=======  =====================  =====================  ==========

The first three passes route the whole die and take as long as the route
stage's (the hub's share again, see above). With about 1.6 times top run
20's rerouted nets, the router took 5 h 48 min against 3 h 28 min; the
whole stage, with both extractions, 6 h 0 min (23:47 to 05:47). The
ECO's own extraction of the result (``5_3_eco_extract.log``): setup
+1.9 ps at SS, hold +16.0 ps at SS and +5.5 ps at FF.

Threshold swaps and a stopped sign-off
======================================

``vt_swap.tcl`` as it stood found no slew or hold miss and swapped one
cell. The final stage, GDS and views followed (05:54), and ``signoff run
signoff/gorai_dms.toml --record --out build/signoff/gorai_dms`` started.
Its first 20 checks passed but one, and it was stopped at 13 minutes
(06:07), once the miss was known to need a new database:

::

    FAIL  slack        35 of 36 items passed, 217 s
            fail setup/func/SS: -0.001048 ns (at least 0), pt_in_valid to
            u_passthru/stage1_valid$_DFF_P_/D; 1 of 15111 endpoints miss,
            by 0.001048 ns in all

Hold passed in both modes at every corner, ``scan_en`` into the SE pins
included, and crossings, electrical (slew, unbuffered ports), clocks,
macros and gatesim passed. The routing, drc, lvs, ir, power and record
checks had not run.

The path is the port ``pt_in_valid`` into the pass-through's first
register, which the ECO's extraction read at +1.9 ps and sign-off at
-1.0 ps. The swaps now also take each path under 10 ps at SS one
flavour faster, cell by cell from the endpoint back, where 10 ps of hold
at FF stays through the cell (commit cd14924). On this database the one
path under 10 ps was this one: two of its hold buffers (``eco_hold_1077790``
and ``hold_cell_10125925``, with 74.5 and 72.5 ps of hold through them)
were swapped, and setup went to +11.4 ps on the ECO's extraction, hold
unchanged (+16.0 / +5.5 ps). The final stage was built again from the
swaps' database.

Sign-off after the ECO and threshold swaps
==========================================

``signoff run signoff/gorai_dms.toml --record --out build/signoff/gorai_dms``
(signoff 1.6d) on the final database built from the swaps, 42 minutes
(06:13 to 06:56):

::

    OPEN  lvs          6 of 7 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 2526 s
    SIGNOFF OPEN gorai_dms (not signed off): 28 passed; open: lvs; not
    applicable: frozen, antenna, rebuilt, faults, record

lvs is open on its ``wells`` item alone, on its 'tool:' row (the same
2,032 n-wells, all the tiles' own; ``make check-tile-wells`` passes).
``--record`` wrote the figures into ``runs/signoff.csv``; the exceptions
(14 to 13), timed endpoints (31,276 to 37,166) and excepted endpoints
(340 to 516) differ from top run 20's, as the shift mode now times
``scan_en``. From ``report.json``:

========================================  =====================  =====================
item                                      top run 20 after ECO   top run 21 after ECO
                                          (``scan_en`` held)     (``scan_en`` timed)
========================================  =====================  =====================
setup, func, SS / TT / FF                 +11.3 ps at SS         +8.5 / +155.1 / +210.4 ps
hold, func, SS / TT / FF                  +5.6 at SS and FF      +16.0 / +10.8 / +5.5 ps
setup, shift, SS                          (not read)             +3,079.9 ps
hold, shift, SS / TT / FF                 (not read)             +16.0 / +10.8 / +5.5 ps
port skew, core_clk, func SS              39.8 ps                32.0 ps (limit 47.3)
clock slew, TT                            34.5 ps                37.1 ps
routing, DRC, LVS shorts                  0, 0, 0                0, 0, 0
IR, VDD / VSS                             1.511 / 1.669%         1.53 / 1.67%
power, peak workload                      156.57 mW              156.77 mW
cell area                                 5,938.3 um2            5,963.0 um2
wire length                               992,240 um             998,575 um
========================================  =====================  =====================

Slack passed all 36 items: hold in the shift mode, where ``scan_en`` is
free, is met at every corner, so every SE pin, clock-gate test enable
and tile ``scan_en`` pin has its hold and setup at the shift clock.

``scripts/scan_enable_report.tcl`` on the same database with sign-off's
SS and FF parasitics (``build/checks/scan_enable/gorai_dms.log``):

==================  =========  ======================  ============
endpoints           count      hold SS / FF            setup SS
==================  =========  ======================  ============
SE pins             5,729      +90.0 / +42.0 ps        +3,096.7 ps
                               (none under 20 ps)
test enables        65         +341.5 / +176.7 ps      +3,082.8 ps
tile scan_en pins   8          +778.4 / +443.9 ps      +3,122.4 ps
==================  =========  ======================  ============

Before the ECO the worst SE pin had -13.8 ps at FF (route stage, above).
The shift mode's worst hold in sign-off (+5.5 ps at FF) lies on other
paths than those from ``scan_en``.

The own checks on this build are recorded in
``runs/checks_13_top_run21_eco.rst``.

lvs tried again
===============

On 2026-12-28 the lvs check alone was run again on the same final GDS
(``signoff run signoff/gorai_dms.toml --only lvs --out
build/signoff/gorai_dms_lvs_retry``, signoff 1.6d, the installed
version, 658 s):

::

    OPEN  lvs          6 of 7 items passed, 658 s
            fail wells: 2032 n-wells reach no tap (fill every row):
            323.136,214.59 um, 255.744,214.59 um, 323.136,215.67 um, ...

The same 2,032 n-wells, all inside the tiles, so the item keeps its
'tool:' row in ``signoff/pending``; ``make check-tile-wells`` passed on
this GDS in checks run 13.
