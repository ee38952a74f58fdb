.. ======================================================================
.. top_17_strap_clear_pins.rst    Top run 17, pins clear of the M5 straps, ECO router
.. ======================================================================

======================================================================
Top run 17: pins clear of the M5 straps, ECO router through its passes
======================================================================

Top run 17 is built from the floorplan at commit 02907c4: top run 16's
flow plus the pins placed after the power grid and kept 0.3 um clear
of every M5 strap that reaches the top or bottom edge (commit 2aeaa94),
and the clock trunk rule on trunk nets with a register tapped on them
(commit cd00118). It is made in a worktree with its own build folder,
into which top run 16's tile (tile run 6) and top synthesis were
copied; make redid synthesis (its netlist differs from top run 16's
only in the source paths of its attributes) and built through global
route in one sitting. In the next, the route stage and the ECO ran on
the same build with two ECO changes cherry-picked onto the worktree
(commits 3b9b4dc and 610f712).

===========================  ===============  ===============
stage                        top run 16       top run 17
===========================  ===============  ===============
closest pin to an M5 strap   -0.048 um        0.288 um
at the top or bottom edge    (overlap)
placement, setup SS          +83.3 ps         +83.3 ps
tree, after repair, SS       -57.5 ps         -57.8 ps
tree, hold SS / FF           +7.5 / +0.9 ps   +7.5 / +0.9 ps
clock nets with the trunk    1,147            1,158
rule (tree stage)
port registers from mean,    68.4 ps          65.3 ps
tree stage estimate, SS
global route, setup SS       +6.0 ps          +1.1 ps
global route, hold SS / FF   -4.7 / -0.2 ps   -1.4 / +1.6 ps
global route overflow        997              1,297
(M6 over the tiles)          (976)            (1,259)
cell area at global route    5,878 um2        5,877 um2
===========================  ===============  ===============

The pin distances come from a script run on each floorplan database,
which reads every signal pin on M5 at the top and bottom edges against
the VDD and VSS M5 shapes that reach that edge. The floorplan log
reports 11 strap spans kept clear on the top edge and 24 on the bottom
edge.

ECO changes made before its ECO
===============================

Two ECO changes were made while its route stage ran, each judged on top
run 16's ECO databases, and its ECO takes them:

- DRT-1231 (commit 3b9b4dc). The router stops with this error where a
  pin of a net falls into a worker whose box holds a point of the net's
  wire on the pin but none of the pin's access points. On top run 16's
  edited database the D pin of u_front/line_last_column[4] (an SDFHx1,
  its M2 shape from x = 24.944 to 25.096 um) carries a vertex of its own
  net's wire at x = 25.080 um, on a gcell line (0.57 um gcells, line 44;
  the third pass's worker boxes, 7 gcells wide and set 5 gcells off,
  begin on lines 2, 9, 16, ..., 44). The error says that none of the
  pin's access points of the ECO's session lay east of the line. The
  route stage's router had cut the wire there where it left a worker's
  box; the access points themselves were not read out per cell class. Top run 15's stop, on
  u_window/memory_token[1]/D, has the same form (x = 21.090 um, line 37).
  ``pin_splits.tcl`` finds nets whose wire has a vertex on a gcell line
  inside one of their own pins' shapes, with the line crossing the shape;
  the ECO takes their wires out with the other touched nets. It finds 8
  nets on top run 15's edited database and 15 on top run 16's, both
  failing nets among them. The ECO's router now takes 5 passes, the
  route stage's pattern of worker boxes, so that no later pass sets the
  boxes as the third did over cuts of the ECO's own.
- Late leaves (commit 610f712). The step that moves a late clock gate
  one stage up the tree now also moves a late leaf buffer with no pad of
  its own. Run through the ECO's edits on top run 16's database and
  extraction, it moved clkbuf_leaf_2 and clkbuf_leaf_3 of the collector
  above wire4926 and clkbuf_leaf_36_core_clk_regs above wire4951; the
  port registers' largest distance from the mean went from 54.9 to
  35.7 ps at SS (limit 47.3 ps), with setup at +2.0 ps at SS and hold
  at -15.9 ps at FF before the hold step, as before.

Detailed route
==============

The route stage (``5_2_route.log``, 14 threads) took 129 minutes, with a
peak of 27.4 GB:

===========================  ================  ================
stage                        top run 16        top run 17
===========================  ================  ================
router violations, passes    24,564, 5,437,    24,855, 5,708,
0 to 4                       4,102, 307, 72    4,140, 376, 143
route time, peak memory      115 min, 27.8 GB  129 min, 27.4 GB
===========================  ================  ================

ECO
===

On the ECO's own extraction of the routed database (``5_3_eco.log``):

===============================  ===============  ===============
ECO                              top run 16       top run 17
===============================  ===============  ===============
setup SS, before the edits       +2.3 ps          +13.5 ps
hold SS / FF, before the edits   +3.4 / -15.9 ps  +6.2 / -16.7 ps
pads taken out of tile and SRAM  41               39
clock branches
port registers from their mean   54.9 ps          54.2 ps
before the leaf moves
the same after the leaf moves    (no such step)   30.5 ps
input ports buffered             53               54
output-port drivers upsized      96               96
hold delay cells                 36               28
changed cells, neighbours        430, 1,057       409, 1,012
nets routed again                2,452            2,361 + 15 cut
                                                  on a pin
===============================  ===============  ===============

The leaf step moved the same three leaves as in the trial on top run
16's data: the collector's clkbuf_leaf_3 and clkbuf_leaf_2 above
wire4927 (42.6 and 43.9 ps to 14.3 and 15.6 ps) and
clkbuf_leaf_36_core_clk_regs above wire4952 (54.2 to 33.5 ps, setup of
its registers 40.4 to 11.3 ps). The collector's output gate averaged
+9.1 ps against the port registers' mean.

ECO router
==========

The ECO took out the wires of 2,361 touched nets and of the 15 signal
nets that ``pin_splits.tcl`` found. Its router then ran its 5 passes
without a stop:

===========================  ===============  ===============
ECO router                   top run 16       top run 17
===========================  ===============  ===============
violations after passes      9,785, 2,204,    9,772, 2,261,
0 to 4                       stopped in pass  2,055, 179, 56
                             2 (DRT-1231)
time, peak memory            (stopped)        118 min, 29.3 GB
===========================  ===============  ===============

Its third pass, where top runs 14 to 16 stopped, ran through. After the
fifth pass the router faulted (signal 11) while writing its routes into
the database, in ``dbWireEncoder::newPath`` called from the router's
writer, so no ECO database was written and the whole-die fallback did
not start (a fault is not a Tcl error). The writer passes, for each via
of a net with a non-default rule, the rule's entry for the via's bottom
layer. The clock trunk rule (``clock_rule.tcl``) has entries for M2 to
M7 only; the tree builder's rules have one on every routing layer. On
the ECO's edited database, a ``newPath`` on M1 with the trunk rule's
(missing) M1 entry faults in the same frame, and does not once the
entries are added. The ECO now adds every missing entry at the layer's
own width and spacing before its router (``rule_layers.tcl``, commit
8b3b957; 4 entries here: M1, M8, M9, Pad). The route stage had written
the same nets without a fault in top runs 16 and 17. The ECO has not
been run again.

Sign-off of the route stage's database
======================================

With no ECO database, the final stage, GDS and views were built from
the route stage's database (``make ... TOP_FINAL_SOURCE=5_2_route``)
and the top's sign-off run on them (``signoff run
signoff/gorai_dms.toml``; the tile's run in the same build ended
SIGNOFF PASS dms_tile, 26 passed). The top's run ended SIGNOFF FAIL:
23 passed; failed: record; open: routing, drc, lvs, slack, clocks,
electrical.

=========================  ============================  ============================
item                       top run 17, no ECO            top run 13, after its ECO
=========================  ============================  ============================
setup, worst corner        +13.5 ps at SS, met at all    -16.5 ps at SS
hold                       -9.5 ps at TT, -16.3 ps at    met at every corner
                           FF (50 endpoints), from
                           cfg_rst_n into the reset
                           synchronizer
port skew core_clk         54.2 / 53.7 / 51.1 ps at SS   64.8 ps at SS
                           / TT / FF (5 of 847),
                           u_passthru/pt_out_valid
clock slew                 29.0 ps at TT                 33.8 ps at TT
signal slew                46 pins over 320 ps at SS     36 pins
input ports unbuffered     54                            0
routing                    138 violations in 20 rule     16 in sign-off's count
                           items
DRC                        16 markers in 6 rules         7 markers
LVS shorts                 25                            5
IR VDD / VSS               1.704% / 1.712%               1.682% / 1.756%
power                      156.83 mW                     157.08 mW
=========================  ============================  ============================

The routing violations and the DRC markers and shorts at them stand in
two places: the collector's east edge (x = 367 to 373 um, y = 179 um)
and the east SRAM pin channel beside the hub (x = 44 to 47 um, y = 139
to 145 um), with two at (27.5, 199.5 um). The hold misses, the slew, the
unbuffered ports and the port skew are the ECO's work; its own
extraction of this database read the port skew at 54.2 ps and 30.5 ps
after its leaf step. ``record`` fails on setup_slack_ns (+0.0135 ns
against the recorded -0.0165 ns), since ``runs/signoff.csv`` holds top
run 13's figures; it was not renewed from a database without an ECO.
The lock compares clean (``lock`` PASS). The pictures in doc/images
(routed top, IR maps) are drawn from this run.

ECO with complete rules
=======================

The ECO was run again on the route stage's database with
``rule_layers.tcl`` (4 entries added, as in the probe). Its edits were
the same as in the first attempt (the table above), and its router ran
the same 5 passes (9,772, 2,261, 2,055, 179 and 56 violations) in
126 min at a peak of 29.1 GB, then wrote its routes without a fault.

54 of the 56 violations stand at the south ends of weight banks 0 and
1, where the spine's nets cross the banks on M6 and come down at their
edges (x = 44 to 47, 62 to 66 and 85 to 87 um, y = 130 to 150 um), and
2 at the collector's east edge (372.8, 179.1 um). That cause is
addressed in the floorplan of top run 18.

Sign-off of the ECO database
============================

The final stage, GDS and views were built from the ECO's database and
both levels signed off in the same make (``make -j2 -k signoff``). The
tile ended SIGNOFF PASS dms_tile (27 passed). The top ended SIGNOFF
FAIL: 23 passed; failed: slack, clocks, electrical, record; open:
routing, drc, lvs. The first three fail only on their pending rows
(``nothing fails under the pending row ...: remove the row``): every
item under them passed.

=========================  ============================  ============================
item                       top run 17, after its ECO     top run 13, after its ECO
=========================  ============================  ============================
setup, worst corner        +11.6 ps at SS (band_ready    -16.5 ps at SS
                           to u_collect/index[2])
hold                       +4.4 ps at SS, +5.0 ps at FF  +2.0 ps at FF
port skew core_clk         32.2 / 37.7 / 38.4 ps at SS   64.8 ps at SS
                           / TT / FF (limit 47.3)
clock slew                 28.9 ps at TT                 33.8 ps at TT
signal slew                0 pins over 320 ps (worst     36 pins
                           280 ps)
input ports unbuffered     0                             0
routing                    49 in sign-off's count (the   16 in sign-off's count
                           router's 56), 16 of 20 items
DRC                        7 markers in 5 rules          7 markers
                           (M4.AUX.3, M4.S.2, M6.S.1,
                           V4.S.1-2-3, V5.S.1-2-3), all
                           by the banks
LVS shorts                 15, at the router's           5
                           violations
IR VDD / VSS               1.703% / 1.711%               1.682% / 1.756%
power                      156.74 mW                     157.08 mW
=========================  ============================  ============================

``record`` fails on setup_slack_ns (+0.01164 ns against top run 13's
recorded -0.0165 ns). The lvs wells item reports the same 2,032 n-wells
inside the tiles (signoff 1.6d).

The own checks on the same database (checks run 9): scan shift of all
21 chains, the four-state run, tile wells and the IR sums (1.83% and
1.84%) pass. Flat timing reads -0.8 ps of setup at SS on one endpoint
(the top on its views: +12.9 ps) and +4.4 ps of hold. The hub
(50.9%) and collector (46.9%) fences meet 54%, the west strip (66.3%)
does not, and the tile's utilization (61.5%) misses 58%.

Reroute of the last violations
==============================

The scripted reroute stage (``repair_route.tcl``, ``5_4_repair.odb``)
was started on this ECO database with 10 router iterations. Its first
pass left 1,792 violations after 40 min; the machine was then replaced
during its second pass, and the stage's build folder was lost with it.
The stage has no result on top run 17, and it was not run again: the
next top run starts from the floorplan of top run 18.
