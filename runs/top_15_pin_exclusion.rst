.. ======================================================================
.. top_15_pin_exclusion.rst    Top run 15, register-port pins off the hub-edge pair
.. ======================================================================

==========================================================
Top run 15: register-port pins off the hub-edge M5 pair
==========================================================

Top run 15 is built from the floorplan with every change so far: the
register-port pins kept 0.3 um clear of the hub-edge M5 pair (commit
29bfe9b), the tree stage of top run 14, and the ECO of commit dfa67a7
(top run 14's ECO with the router fallback). It is made in a worktree
with its own build folder, into which top run 13's tile (tile run 6) and
top synthesis were copied; make redid synthesis (its netlist differs
from top run 13's only in the source paths of its attributes) and built
from the floorplan on. The worktree stood at commit 29bfe9b up to global
route and was then moved to dfa67a7, which changes only the ECO's inputs.

1. Stages
=========

The table gives each stage's figures from its own report, beside top
runs 13 and 14.

===========================  ===============  ===============  ===============
stage                        top run 13       top run 14       top run 15
===========================  ===============  ===============  ===============
placement, setup SS          +83.3 ps         (run 13's)       +83.3 ps
tree, after repair, SS       -165.1 ps        -139.1 ps        -58.5 ps
tree, hold SS / FF           +4.8 / +2.6 ps   +3.3 / +2.0 ps   +3.4 / +2.0 ps
tree, port balance buffers   41               2                23
global route, setup SS       -14.0 ps         -14.1 ps         -4.3 ps
global route, hold SS / FF   -0.9 / -27.3 ps  +5.9 / -0.5 ps   +8.1 / +1.7 ps
global route overflow        2,533            2,307            2,298
cell area at global route    5,903 um2        5,967 um2        5,967 um2
router violations, passes    21,723, 5,059,   22,101, 5,131,   21,792, 4,953,
0 to 4                       3,756, 241, 25   4,197, 377, 41   3,827, 284, 44
route time, peak memory      59 min, 25.6 GB  69 min, 25.9 GB  47 min, 25.6 GB
===========================  ===============  ===============  ===============

On the tree stage's global-route estimate the port registers stood 39.0
ps (SS) and 26.4 ps (FF) from their mean at most; the global-route
stage's own check read 45.0 ps. No top-edge pin stands within 0.25 um
of an M5 strap that reaches the edge.

None of the 44 router violations after the route stage is at the top
edge (top run 13 had 3 there after its ECO). They lie at the die's west
edge (x = 0 to 40 um, y = 100 to 120 um, 21 of them) and at the
collector's east edge (x = 360 to 380 um, y = 160 to 220 um, 21), and
2 in the hub (x = 60 to 80 um).

2. ECO
======

``make -k signoff`` was started on the same worktree and build folder
(the tile's sign-off in it ended SIGNOFF PASS, 26 checks). Figures from
the ECO's log (``5_3_eco.log``):

- on its own extraction of the routed database: setup +4.4 ps at SS,
  hold -2.6 ps at SS and -22.4 ps at FF.
- it buffered 53 input ports ahead of the setup repair, which then
  took the worst path (mos_valid to u_front's descriptor-0 clock-gate
  enable) from -38.4 to +10.1 ps with 4 resized cells. It upsized 64
  output-port drivers, buffered 8 nets for slew, and added 556 hold
  delay cells and 8 hold buffers (top run 14: 660).
- port registers stood up to 72.9 ps from their mean at SS before its
  branch step: the pass-through's stage-2 gates and leaves at +36 to
  +52 ps and the collector's output leaves at +34 to +49 ps, the same
  late east column as in top run 14. The branch step moved 2 gates and
  7 leaves; several leaves stayed at 48 to 52 ps with no pad left to
  take out.
- 1,406 changed cells and 3,632 neighbours gave 6,590 nets to reroute.
  The router left 14,726 and then 1,634 violations after its first two
  passes, and stopped in the third with DRT-1231 on the D pin of
  u_window/memory_token[1], the same pin as in top run 14. That cell
  stands at (20.03, 230.04) um in both runs, and the ECO had not moved
  it or its neighbours.
- the fallback of commit dfa67a7 then ran for the first time: it took
  out the wires of 32,330 nets and began to route the whole die again
  from the guides. The fallback was stopped by hand after its first
  pass had started, to give the machine's memory to top run 16's
  detailed route (two routers do not fit in 47 GB side by side).

3. Not run
==========

Fill, GDS, views, the top's sign-off and the own checks were not run on
this build. The fallback's routing is unproven; with the route stage's
5 passes it would end near the route stage's 44 violations, so it now
takes the ECO's passes (``TOP_ECO_ROUTE_ITERATIONS``).
