.. ======================================================================
.. top_17_strap_clear_pins.rst    Top run 17, pins clear of the M5 straps
.. ======================================================================

=============================================================
Top run 17: pins clear of the M5 straps, through global route
=============================================================

Top run 17 is built from the floorplan at commit 02907c4: top run 16's
flow plus the pins placed after the power grid and kept 0.3 um clear
of every M5 strap that reaches the top or bottom edge (commit 2aeaa94),
and the clock trunk rule on trunk nets with a register tapped on them
(commit cd00118). It is made in a worktree with its own build folder,
into which top run 16's tile (tile run 6) and top synthesis were
copied; make redid synthesis (its netlist differs from top run 16's
only in the source paths of its attributes) and built through global
route, where the sitting ended.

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

Not run
=======

Detailed route, ECO, fill, GDS, views, both sign-off runs and the own
checks were not run on this build. Its ECO would meet the same
DRT-1231 stop as top runs 14 to 16 unless the ECO's router changes.
