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
===========================  ===============  ===============  ===============

On the tree stage's global-route estimate the port registers stood 39.0
ps (SS) and 26.4 ps (FF) from their mean at most; the global-route
stage's own check read 45.0 ps. No top-edge pin stands within 0.25 um
of an M5 strap that reaches the edge.
