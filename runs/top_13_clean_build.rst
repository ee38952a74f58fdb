.. ======================================================================
.. top_13_clean_build.rst    Top run 13, make signoff from a clean clone
.. ======================================================================

=================================================
Top run 13: make signoff from a clean clone
=================================================

Top run 13 is the first run of ``make signoff`` from a clean checkout:
a clone of the repository with an empty build folder, built by the
Makefile alone. It carries the tile's output buffers (tile run 6), the
tree stage's leaf step and the M5 pair at the hub's east edge, which
were judged on top run 12's databases (``runs/top_12_density_chains.rst``,
section 4).

1. How it was run
=================

The whole flow takes longer than one sitting of the machine, so it runs
in two on the same clone and build folder. Make redoes a stage only when
the content of its inputs changes, so the second sitting takes up where
the first stopped.

1. The clone was made from commit df04cf5 with an empty build folder,
   and ``make build/dms_tile/views/dms_tile.lef
   build/dms_tile/6_final.gds build/gorai_dms/5_1_grt.odb`` was started
   (the prerequisites of ``make signoff`` up to the top's global route).
2. While the tile was being routed, the clone was moved to commit
   6c55f34, whose only change is the top's ``pdn.tcl``; the top's
   floorplan had not started, and no tile input changed.
3. The tile's sign-off was run in the clone with ``signoff run
   signoff/dms_tile.toml --out build/signoff_tile6/dms_tile`` (tile run
   6). ``make signoff`` runs it again in its own folder.
4. ``make build/gorai_dms/5_2_route.odb`` then routed the top, which
   ended the first sitting.
5. In the second sitting, ``make -k signoff`` on the same clone and
   build folder ran the tile's sign-off again (11 minutes), the ECO (47
   minutes), fill, GDS and the views (5 minutes) and the top's sign-off
   (33 minutes). No stage before the ECO was redone.
6. The top's run failed, and make then skipped the own checks, which
   depended on it. They were run by hand in the clone with ``make -k
   checks xprop clock-report``, and ``make pictures`` drew the pictures.
   Since commit c6e4a03 a failed sign-off run no longer stops them.

2. Stages
=========

The table gives the top's stages on their own reports, beside top run
12 (same scripts but for the leaf step, the tile and the grid).

===========================  =====================  =====================
stage                        top run 12             top run 13
===========================  =====================  =====================
placement, cell area         5,483 um2 (+84.3 ps)   5,389 um2 (+83.3 ps)
tree, after repair, SS       -167.2 ps              -165.1 ps
tree, hold SS / FF           +3.9 / +2.2 ps         +4.8 / +2.6 ps
global route, setup SS       -23.3 ps               -14.0 ps
global route, hold SS / FF   -6.2 / -6.0 ps         -0.9 / -27.3 ps
global route overflow        4,815                  2,533
cell area at global route    5,981 um2              5,903 um2
router violations, passes    21,465, 4,406, 3,471,  21,723, 5,059, 3,756,
0 to 4                       230, 20                241, 25
route time, peak memory      64 min, 25.9 GB        59 min, 25.6 GB
===========================  =====================  =====================

The tree stage's worst path is in both runs scan_in[15] to u_tile_7, a
port net that crosses a tile with one long wire segment, repaired at
global route. The leaf step moved 520 leaf buffers to their loads,
moved one register to a nearer leaf and split 2 leaves.

The ECO found the top at +6.4 ps setup and -28.7 ps hold at SS on its
own extraction (-21.7 ps hold at FF). It moved 34 pads on the tile and
SRAM branches, hopped 2 clock gates to an earlier tap, buffered 16 input
ports, and added 115 hold delay cells (top run 12: 695) and 1 slew
buffer. The 308 changed cells and their 911 neighbours gave 1,849 nets to
reroute, and the router left 4,418, 851, 758 and 20 violations after its
4 passes (44 minutes, peak 27.5 GB).

3. Sign-off
===========

``make -k signoff`` ran ``signoff run signoff/gorai_dms.toml`` (signoff
1.6d) on the final database: SIGNOFF FAIL, 21 checks passed; failed
``ir`` (its pending row is no longer needed) and ``record`` (the figures
in ``runs/signoff.csv`` were top run 12's); open routing, drc, lvs,
slack, clocks and electrical. The tile's run in the same make: SIGNOFF
PASS, 26 checks passed. The table sets the top beside top run 12.

==================  ===================================  ===================================
item                top run 12                           top run 13
==================  ===================================  ===================================
router violations   99                                   20 (16 in sign-off's count), at
                                                         the collector's east edge (367 to
                                                         378, 226 to 230 um), cfg_req at
                                                         (36.9, 286.6) and the hub's west
                                                         edge
DRC                 2 markers in 1 rule                  7 markers in 4 rules (M4.S.1,
                                                         M5.S.1, M5.S.2, V4.S.1-2-3), at
                                                         the router's violations
LVS shorts          7                                    5 (VSS to cfg_req, VDD to
                                                         u_passthru stage-1 data 38)
IR VDD / VSS        1.993% / 2.140%                      1.682% / 1.756%, both pass
setup, SS           -344.3 ps, 26 endpoints              -16.5 ps, 2 endpoints (mos_valid
                                                         to the clock gate enable of
                                                         u_front's descriptor 1)
output setup, SS    -7.5 ps (scan_out[7])                met
hold, SS / TT / FF  met / -3.8 / -10.8 ps                +6.9 / +11.0 / +2.0 ps, met
port skew SS/TT/FF  78.7 / 57.8 / 52.3 ps                64.8 / 40.0 / 32.7 ps (11 of 845
                                                         over at SS, u_front's
                                                         descriptor_count[1] early)
clock slew, TT      136.7 ps on 66 pins                  33.8 ps, pass
signal slew, SS     273 pins; 2 capacitance misses       36 pins (33 INVx1 driving
                                                         band_data and cfg_rdata ports, 3
                                                         HB1xp67 on SRAM inputs, worst
                                                         426 ps); capacitance passes
power               157.30 mW                            157.08 mW
cell area           6,024 um2                            5,908 um2
==================  ===================================  ===================================

The tile outputs' buffers took the setup miss from -344.3 ps to the
input path below, and the leaf step the clock slew from 136.7 ps to
33.8 ps. The hub-edge pair brought both rails under 2.0%. The remaining
misses have the causes below.

Setup, mos_valid
    The ECO's input-port buffer on mos_valid went in after its setup
    repair, which never saw its 68 ps. The ECO's own extraction of its
    result reads -30.6 ps at the clock gate enable of u_front's
    descriptor 1 (clocked 255 ps ahead of the reference register, as a
    gate is) and -18.1 ps at descriptor 0.

Port skew at SS
    The tree stage balances the port registers on placement parasitics,
    where this run's tree reads 37.2 / 18.8 / 17.4 ps. A global route of
    the same tree reads 68.2 / 43.7 / 41.2 ps, close to sign-off: two
    long trunk wires (wire4932, 186 um, and wire4924, 152 um) change by
    15 and 13 ps in opposite directions between the estimate and the
    route, and u_front's registers under the first stand 68 ps early.

Signal slew
    The ECO listed nets over 320 ps at their loads on its own
    extraction, left out nets with a port, and found one. Sign-off reads
    the driver pins, and its parasitics are slower.

Routing
    The ECO's router stopped at its fourth pass with the count still
    falling (758 to 20). Two of the four groups sit on a power strap
    (cfg_req, cfg_wdata[11] and cfg_rdata[7] against a VSS strap on M5).

4. Changes made from this run's data
====================================

Each was judged on this run's databases and goes into top run 14.

Port balance on a global-route estimate (``port_balance.tcl``, ``cts.tcl``)
    Tree wires over 60 um get repeaters (BUFx12), legalized at once.
    One global route is taken before the balance rounds, and each port
    register's arrival is corrected by its route-minus-placement
    difference; a leaf early at either corner is padded where one buffer
    brings it nearer the mean at its worse corner; input registers aim
    20 ps early at SS (was 30). On this run's placement the tree stage
    then reads 36.0 / 22.5 / 23.2 ps on a global route (was 68.2 / 43.7 /
    41.2), with setup after the stage at -139.1 ps (was -165.1) and hold
    met. The repeaters cost 573 more hold cells in the stage (2,215
    against 1,642) and 80 um2. The route's own variation on single long
    nets was 10 to 20 ps between routes, against about 11 ps of margin at
    SS.

ECO order and slew (``eco.tcl``)
    The input-port buffers go in ahead of the setup repair. Signal slew
    is listed at 280 ps, at the driver pin as well as the loads; drivers
    of output ports are upsized one step (INVx1 to INVx2 and so on), since
    a port takes no buffer from the slew step. On this run's routed
    database the list holds the 33 INVx1 port drivers and the 3 HB1xp67
    nets that sign-off found, with 57 port nets and 12 others in all.

ECO router passes (``flow/gorai_dms.mk``)
    TOP_ECO_ROUTE_ITERATIONS 6 (7 passes). The passes after the fourth
    take about 4 minutes each.

make signoff (``flow/signoff.mk``)
    A failed sign-off run leaves NAME.failed beside its folder and make
    goes on to the own checks; the signoff target fails at the end.

Tried and dropped
    A detailed route of the ECO's database with the wires of the 17
    violating nets removed (a separate repair stage) went from 20 to 326
    violations in the first 60% of its first pass, which works over the
    whole die again, after 26 minutes. It was stopped; more ECO passes
    replace it.

5. Not run
==========

The lock item was not applicable in the clone (``N/A lock``: no lock
folder stands beside it); ``make ci`` compares it at both levels. The own checks of
this run are in ``runs/checks_07_top_run13.rst``.
