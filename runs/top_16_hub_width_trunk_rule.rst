.. ======================================================================
.. top_16_hub_width_trunk_rule.rst    Top run 16, wider hub box and a rule on the clock trunk
.. ======================================================================

===============================================================
Top run 16: wider hub box and double spacing on the clock trunk
===============================================================

Top run 16 is built from the floorplan with four changes taken from the
data of top runs 13 to 15:

- the hub box takes the west column's whole width, 33.9 to 41.0 um
  (commit 1833c10): on the final top of run 13 the hub stood at 62.5%
  against the 54% target, and 21 of top run 15's 44 router violations
  were in it, by the SRAMs' read data. The pass-through stage-1 strip is
  filled to 25% at the floorplan (83.1% final at 40%) and the collector
  stripes to 40% (52.3% final at 45%). No macro moves.
- the placer's density goes from 0.60 to 0.50 (commit f48b1bf), see
  section 1.
- every clock net that drives no register gets a double-spacing rule,
  ``clock_trunk``, on M2 to M7 (``clock_rule.tcl``, commit deb6658): the
  tile trunk, the 60 um repeaters and the balance buffers, which the
  tree builder's own rule does not reach. On top run 14 three such
  nets, M6 legs beside the tiles' output bus, carried most of the
  coupling that put the collector's output-gate registers 36 ps late.
- the ECO's whole-die fallback takes the ECO's 7 router passes (commit
  f83a215).

It is made in a worktree with its own build folder, into which top run
15's tile (tile run 6) and top synthesis were copied.

1. Placement density
====================

The first placement on the new floorplan, at the old density of 0.60,
ended at -112.9 ps at SS after timing repair (top run 15: +83.3 ps with
no timing repair). The legalizer after electrical repair had moved cells
16.9 um on average (top run 15: 3.1 um) and raised the placement's
wire length by 68% (9%). Cell area in 5 x 20 um bins of the hub showed
93 to 100% in its southern part and near-empty bands. A global
placement alone on the same floorplan, at 0.60 and at 0.50, showed the
cause: the hub's cells fill 47.7% of the wider box, and at 0.60 the
placer packed them at 60% into the southern 150 um and left the north
45 um empty; at 0.50 every bin of the hub held 38 to 56%. The stage was
run again at 0.50 and ended at +83.3 ps after electrical repair, with
no timing repair and legalization moves of 2.7 um on average.

2. Stages
=========

The table gives each stage's figures from its own report, beside top
run 15.

===========================  ===============  ===============
stage                        top run 15       top run 16
===========================  ===============  ===============
placement, setup SS          +83.3 ps         +83.3 ps
tree, after repair, SS       -58.5 ps         -57.5 ps
tree, hold SS / FF           +3.4 / +2.0 ps   +7.5 / +0.9 ps
port registers from mean,    39.0 ps          68.4 ps
tree stage estimate, SS
clock nets with the trunk    none             1,147
rule (tree stage)
global route, setup SS       -4.3 ps          +6.0 ps
global route, hold SS / FF   +8.1 / +1.7 ps   -4.7 / -0.2 ps
global route overflow        2,298            997
cell area at global route    5,967 um2        5,878 um2
===========================  ===============  ===============

The global route's overflow fell from 2,298 to 997, 976 of them on M6
over the tiles. The port registers' spread on the tree stage's
estimate grew from 39.0 to 68.4 ps: the balance took the pads out of
the collector's and the pass-through's leaves and had none left to
take; the global-route stage read 51.2 ps on a leaf of the core_clk
register tree and 47.6 ps on the collector's output gate, and moved
nothing.

3. Detailed route
=================

===========================  ===============  ===============
stage                        top run 15       top run 16
===========================  ===============  ===============
router violations, passes    21,792, 4,953,   24,564, 5,437,
0 to 4                       3,827, 284, 44   4,102, 307, 72
route time, peak memory      47 min, 25.6 GB  115 min, 27.8 GB
===========================  ===============  ===============

The router took 2.4 times as long, each pass 1.9 to 4 times, and left
72 violations against 44. After its third pass, 441 of the 4,102
violations had a clock net among their sources (top run 15: 190 of
3,827). The 72 lie by the collector's east edge (x = 360 to 380 um,
y = 160 to 200 um, 24), around the east pair column's SRAM pin channel
and the hub's east edge (x = 40 to 100 um, y = 120 to 160 um, 35),
and 13 elsewhere.

4. ECO
======

On the ECO's own extraction of the routed database (``5_3_eco.log``):

===============================  ===============  ===============
before the ECO's edits           top run 15       top run 16
===============================  ===============  ===============
setup SS                         +4.4 ps          +2.3 ps
hold SS / FF                     -2.6 / -22.4 ps  +3.4 / -15.9 ps
hold delay cells the ECO added   556              36
port registers from their mean   72.9 ps          54.9 ps
collector output gate, mean      (not printed)    +12.2 ps
nets to reroute                  6,590            2,452
===============================  ===============  ===============

The trunk rule did what it was meant to: the collector's output-gate
registers averaged +12.2 ps against the port registers' mean (top run
14: +36.5 ps on the same kind of extraction), and the hold work fell
from 556 delay cells to 36. Three leaves still stand more than 47.3 ps
(5% of the period) from the mean at SS, all late, with no pad above
them to take out: clkbuf_leaf_36_core_clk_regs (5 port registers,
+54.6 ps) and the collector's clkbuf_leaf_2 and clkbuf_leaf_3 (+50.0
and +48.5 ps). The ECO's branch step can only add or remove pads, so it
moved nothing. It buffered 53 input ports, upsized 96 output-port
drivers, buffered 13 nets for slew and changed 430 cells in all.

The three late leaves, traced on the ECO's edited database:

- the collector's clkbuf_leaf_2 and clkbuf_leaf_3 stand at y = 251 um.
  Their branch leaves the output gate's clock gate at (366, 178), goes
  south to both level-1 buffers, which stand side by side at the east
  edge at y = 132, and comes north again through two 60 um repeaters
  (wire4927, wire4926), a detour of about 120 um that no pad can undo.
  The tree builder put both level-1 buffers of the comb in one stripe.
- clkbuf_leaf_36_core_clk_regs hangs below four pads (leaf_12_pad_1 to
  4) that the tree stage gave to its neighbour leaf_12, and below two
  60 um repeaters whose nets, net4951 and net4952, also clock two
  collector registers directly. The branch step counts only pads that
  serve one leaf alone, so it saw none above this leaf. The trunk rule
  left those two nets out as well, since a register hangs on them;
  ``clock_rule.tcl`` now counts a net as trunk when it drives any
  buffer, inverter, clock gate or macro (commit cd00118, 10 more nets on
  this tree, not in this run).

5. ECO router
=============

The ECO's router left 9,785 violations after its first pass (30 min;
top run 15: 14,726) and 2,204 after its second (32 min), then
stopped 14 minutes into its third with DRT-1231 on the D pin of
u_front/line_last_column[4], a cell whose net the ECO had not touched.
This is the third ECO in a row to stop in its third pass with this
error (top runs 14 and 15 on u_window/memory_token[1]); top run 13's
ECO, with 4 passes and 115 hold cells, passed its third. The fallback
took out the wires of 34,955 nets and began to route the whole die
again; it was stopped by hand after its first minutes, since with the
trunk rule's router times it could not have finished, with the
sign-off after it, within the sitting.

6. Not run
==========

Fill, GDS, views, the top's sign-off and the own checks were not run on
this build. The pins on the VSS strap at the top edge (section 3) and
the trunk rule on nets with a register tapped on them (section 4) are
fixed in the flow for the next run from the floorplan.
