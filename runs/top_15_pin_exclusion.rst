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

2. Not run yet
==============

The ECO, fill, GDS, views, both sign-off runs and the own checks follow
with ``make -k signoff`` on the same worktree and build folder. The
ECO's router fallback has not run on any build.
