.. ======================================================================
.. top_14_port_route_estimate.rst    Top run 14, port balance on a route estimate
.. ======================================================================

=================================================================
Top run 14: port balance on a route estimate, ECO order and slew
=================================================================

Top run 14 takes top run 13's floorplan and placement and builds the
rest with the changes that were judged on top run 13's databases
(``runs/top_13_clean_build.rst``, section 4): the tree stage balances
the port registers on a global-route estimate and buffers tree wires
over 60 um, and the ECO buffers the input ports ahead of its setup
repair, lists slew at 280 ps at driver pins, upsizes output-port
drivers and takes 7 router passes. The floorplan's pin change of commit
29bfe9b is not in it.

1. How it was run
=================

A worktree of commit 841c2f6 with its own build folder, into which top
run 13's tile (tile run 6) and top stages up to placement were copied.
Make's stamps found synthesis, floorplan and placement unchanged and
built the tree stage, global route and detailed route with ``make
build/gorai_dms/5_2_route.odb``, then the rest with ``make -k signoff``.
The tree stage had first been built by the same code at 2 threads; make
built it again at the flow's 8, with the same figures. Before the
sign-off, the worktree's ``signoff/pending`` and ``runs/signoff.csv``
were replaced by those of commit 53b44bb (top run 13's), which are not
flow inputs.

2. Stages
=========

The table gives each stage's figures from its own report, beside top
run 13.

===========================  =====================  =====================
stage                        top run 13             top run 14
===========================  =====================  =====================
tree, after repair, SS       -165.1 ps              -139.1 ps
tree, hold SS / FF           +4.8 / +2.6 ps         +3.3 / +2.0 ps
tree, cell area              5,863 um2              5,943 um2
global route, setup SS       -14.0 ps               -14.1 ps
global route, hold SS / FF   -0.9 / -27.3 ps        +5.9 / -0.5 ps
global route overflow        2,533                  2,307 (M6 over the
                                                    tiles)
router violations, passes    21,723, 5,059, 3,756,  22,101, 5,131, 4,197,
0 to 4                       241, 25                377, 41
route time, peak memory      59 min, 25.6 GB        69 min, 25.9 GB
===========================  =====================  =====================

The tree stage added 56 repeaters on long tree wires and put the port
registers 33.9 ps from their mean at most on the global route's
estimate (top run 13's tree: 68.2 ps on a global route).

3. ECO
======

The ECO found +5.1 ps setup and -6.7 ps hold at SS on its own
extraction (-29.7 ps hold at FF). On the same extraction the port
registers stood up to 69.1 ps from their mean at SS, against 33.9 ps on
the tree stage's global-route estimate: the 214 registers of the
collector's output gate averaged +36.5 ps, and two of its leaves +44.0
and +41.1 ps. The ECO's branch step took one pad out above that gate
(42.9 ps expected), moved 3 gates and 7 leaves, and hopped no gate.

It buffered 53 input ports ahead of the setup repair (top run 13: 16
after it), upsized 71 output-port drivers and buffered 13 nets for
slew, and added 660 hold delay cells and 37 hold buffers (top run 13:
115 cells). The 1,674 changed cells and their 4,284 neighbours gave
7,912 nets to reroute. The router left 15,904 and 1,743 violations
after its first two passes and then stopped in the third with DRT-1231
on the D pin of u_window/memory_token[1], a pin without an access point
on a net the ECO had not touched. The stage wrote no database.

The build was not continued: one more ECO and the sign-off would have
run past the end of the sitting.

4. Findings and changes
=======================

Port balance on a route estimate
    The estimate fixed the leaves that stood early in top run 13
    (u_front's descriptor and queue registers), but the collector's
    output-gate branch came out later on the detailed route's
    extraction than on the estimate. Timed at SS on the global-route
    database with its estimate and on the routed database with the
    ECO's SPEF, the mean clock arrival of all 5,750 core_clk registers
    fell from 977.9 to 904.7 ps, and the 214 output-gate registers went
    from +2.4 to +38.6 ps against it. Layers and lengths of the clock
    nets agree within about 3%: the difference is the extracted RC. The
    M6 trunk legs of that branch, which run beside the tiles' output
    bus and the parallel trunk of the ungated registers at minimum
    spacing, extract at 0.21 to 0.26 fF/um (estimate 0.176, up to 91% of
    it coupling), while clear M5 and M4 nets extract below the
    estimate (clknet_1_0_1_core_clk 0.088 against 0.172 fF/um). Three
    nets account for most of it: net4985 (M6, 93 um, 11.5 to 17.7 ps),
    net4964 (M5 and M6, 113 um, 18.8 to 24.9 ps) and
    clknet_1_1_0_core_clk (M6, 65 um, 7.1 to 13.9 ps). The tree
    builder's double-spacing rule is on 169 of the tree's nets, none of
    these three among them, and the flow assigns no rule of its own.
    Open; a double-spacing rule on every trunk net is the next step.

Hold work in the ECO
    On the routed database with the ECO's SPEF, 698 endpoints had less
    than the ECO's 6 ps hold margin at FF before any edit, which matches
    its 697 cells. They are register-to-register paths between clock
    gates whose skew grew from the estimate to the extraction by the
    same mechanism: 335 of them from u_window's mean gate (-20 to -56 ps
    against the mean) to its guide gates (+17 to +35 ps), 65 in u_regs'
    staging, 18 from u_window's frame gate to u_seq's settings gate
    (-29.7 ps). They do not come from the ECO's own clock edits.

Router stop (``eco.tcl``, commit dfa67a7)
    The ECO now writes its edited database before the router
    (``eco/edited.odb``). If the router stops, every signal and clock
    wire is taken out, the guides are kept, and the die is routed again
    with the route stage's passes. This fallback has not run yet.

Register-port pins (``floorplan.tcl``, commit 29bfe9b)
    Not in this run. Top run 15 carries it from the floorplan.

5. Not run
==========

Fill, GDS, views, the top's sign-off and the own checks were not run on
this build. The tile's sign-off in the same make ended SIGNOFF PASS (26
checks).
