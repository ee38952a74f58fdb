.. ======================================================================
.. top_20_channel_pairs.rst    Top run 20, pin channel pairs, collector padding
.. ======================================================================

=====================================================================
Top run 20: M5 pairs in the weight banks' channel, collector padding
=====================================================================

Top run 20 is top run 19's flow with two changes, each aimed at a miss
of top run 19's route stage (runs/top_19_clean_rebuild.rst). It was
built in a worktree of its own with the tile and the top's synthesis
copied from top run 19's build (same inputs, same stamps), on 8 threads
a stage.

Changes
=======

- ``pdn.tcl``: one more M5 pair at each side of the weight banks' pin
  channel (x = 63.16 to 70.16 um). Top run 19's VSS peak (2.124%) stood
  at the channel's cells by bank 0's edge, x = 63.7 to 64.5 um, whose
  rails reached the grid only at pdngen's one pair in the channel's
  middle (x = 66.5 to 66.8 um). The SRAM grid's 2 um halos keep the
  regular pairs out of the channel; the new pairs stand just inside
  them (VSS at x = 65.44 and 67.69 um, VDD at 65.63 and 67.88 um, read
  from the floorplan database), and pdngen no longer adds its middle
  pair.
- ``place.tcl``: one site of padding on each side of every collector
  cell (3,866 cells) from the first legalization on. On top run 19's
  placement the legalizer had packed the stripes' western 18 um at 70 to
  85% (3 um bins) and left their east ends nearly empty; 115 of the
  route stage's 130 violations stood there.

A first trial of the grid change (trial A) set the west pair 0.24 um
further west. Its VSS strap then overlapped the regular VDD strap that
crosses the banks' gap (x = 65.23 to 65.35 um) and pdngen dropped it,
so the channel had one VSS strap, at x = 67.69 um, and VSS read worse in
the probe below. The offsets now keep 0.09 um from that pair.

Placement
=========

Collector stripes, cell area over 3 x 3 um bins from the west end
(x = 355 um) eastwards, on the placement database (``3_place.odb``):

=========================  ==========================================
stripe (bin row)           top run 19 / top run 20
=========================  ==========================================
y = 177 to 180 um          84 70 68 76 75 73 9 2 3 /
                           73 70 52 60 58 58 65 25 2 3
y = 225 to 228 um          76 85 80 10 2 3 /
                           57 64 63 64 5 2 3
y = 105 to 108 um          65 60 58 50 56 62 52 69 49 13 /
                           46 61 56 53 43 45 45 45 45 42
=========================  ==========================================

Setup at SS after electrical repair is +83.1 ps in both runs.

Global route
============

===========================  ===============  ===============
stage                        top run 19       top run 20
===========================  ===============  ===============
tree, register mean SS       902.8 ps         898.9 ps
port registers from mean,    85.3 ps          70.4 ps
tree stage estimate, SS
global route, setup SS       -12.7 ps         +9.6 ps
global route, hold SS / FF   +11.5 / +4.9 ps  +7.0 / +2.5 ps
global route overflow        1,170            1,241
(M6 over the tiles)          (1,159)          (1,218)
cell area at global route    5,918 um2        5,925 um2
===========================  ===============  ===============

Trial A read -0.1 ps of setup at SS and an overflow of 1,438 at global
route.

Drop estimate
=============

OpenROAD's own static analysis (``analyze_power_grid``, typical corner,
0.63 V, activity 0.2 on every data net, placement parasitics) on both
global-route databases, as a probe of the two grids. It is not the
sign-off's analysis: its power (59 mW) is well under the sign-off's
peak workload (156.9 mW on top run 19), so only the comparison counts.

==================================  ============  ============  ============
worst VSS drop                      top run 19    trial A       top run 20
==================================  ============  ============  ============
whole die                           8.75 mV       8.86 mV       7.23 mV
channel, at the banks' gap          5.15 mV       5.27 mV       2.27 mV
(x = 62 to 71, y = 134 to 143 um)
channel, south end (SRAM clock      8.75 mV       8.86 mV       3.28 mV
buffers, y = 30 to 43 um)
west channel (x = 18 to 26 um)      7.21 mV       --            7.23 mV
whole die, VDD                      8.08 mV       6.60 mV       6.60 mV
==================================  ============  ============  ============

The worst VSS point of the die moves to the line buffers' pin channel
under the hub (x = 24.7, y = 88.0 um, the SRAM clock buffers at its
north end), which the change does not touch; in top run 19's sign-off
map that channel stood below its peak.

Route stage
===========

The route stage (14 threads) was started on this global-route database
once top run 19's ECO had finished, and ran beside top run 19's two
sign-off runs and its own checks, which slowed it: 3 h 32 min (detailed
router), against 2 h 25 min for top run 19 alone, at a peak of 26.9 GB.
Its five passes left 23,085, 4,495, 3,485, 244 and 36 violations (top
run 19: 25,113, 5,534, 4,189, 536 and 130). Read from
``5_2_route_drc.rpt`` in 20 um squares: 24 of the 36 stand at x = 360 to
380, y = 160 to 180 um in the collector column (top run 19: 50 there,
115 in the whole column), 6 more in the column at x = 360 to 400,
y = 120 to 140 and 180 to 200 um, 3 at the die's west edge (y = 160 to
180 um), 2 at the hub's west side and 1 at the banks' gap. By type: 11
metal spacing, 10 end-of-line keep-out, 8 shorts, 5 cut spacing and 2
end-of-line spacing.

ECO
===

The ECO (``make build/gorai_dms/5_3_eco.odb``, 14 threads, alone on the
machine) ran on the route stage's database with one change since top
run 19 (commit 1a84aa9): a path that starts at an input port gets hold
cells up to a margin of 20 ps, other paths up to 6 ps as before. In top
run 19 the ECO's router had taken the net of the port ``cfg_addr[1]``
from 32.3 to 21.0 ps at FF and that path from +15.5 to -0.7 ps.

========================================  ============================================  =================================
figure                                    top run 19                                    top run 20
========================================  ============================================  =================================
route stage, setup SS (ECO's extraction)  -15.9 ps                                      +22.3 ps
route stage, hold FF                      -7.1 ps                                       -14.5 ps
hold delay cells / BUFx2 added            78 / 0                                        148 / 4
input ports buffered                      52                                            52
port drivers upsized                      139                                           154
cells changed / neighbours moved          511 / 1,208                                   669 / 1,696
nets rerouted                             2,492                                         3,328
router passes                             10                                            7
violations after each pass                9,963, 2,515, 2,324, 185, 80, 23, 6, 4, 4, 0  10,000, 2,398, 2,242, 93, 7, 7, 0
router time, peak memory                  2 h 50 min, 29.9 GB                           3 h 28 min, 29.9 GB
after the ECO, setup SS / hold FF         +4.0 / -1.1 ps                                +12.5 / +5.6 ps
========================================  ============================================  =================================

The whole stage took 3 h 36 min (23:27 to 03:03, with the extraction
before and after it).

Threshold swaps
===============

``vt_swap.tcl`` found no net over 300 ps at SS and no hold path under
3 ps; it swapped one cell (``u_collect/_5166_``, INVx1 from RVT to LVT)
and left setup +12.5 ps at SS and hold +5.6 ps at SS and FF on the ECO's
own extraction. Swaps, final stage, GDS and views took 5 minutes.

Sign-off
========

``signoff run signoff/gorai_dms.toml --record --out
build/signoff/gorai_dms`` (signoff 1.6d) on the final database, 26
minutes: 26 checks passed. It ended SIGNOFF FAIL only because the
pending rows of slack and ir had nothing left under them; the lvs wells
item stayed open on its 'tool:' row. Both rows were removed, and a
second whole run of the same build with the renewed pending list
(``--out build/signoff/gorai_dms_open``, no ``--record``) followed.

==============================  =======================  ====================
item                            top run 19 after ECO     top run 20 after ECO
==============================  =======================  ====================
setup, SS (worst of modes)      +1.8 ps                  +11.3 ps
hold, worst corner              -0.7 ps FF               +5.6 ps SS, +5.6 FF
port skew, core_clk, SS         36.0 ps                  39.8 ps (limit 47.3)
clock slew, TT                  37.6 ps                  34.5 ps
slew, worst pin                 under 320 ps             293.4 ps
routing, DRC, LVS shorts        0, 0, 0                  0, 0, 0
IR, VDD                         1.957%                   1.511% (tile_trunk_3)
IR, VSS                         2.105%                   1.669% (line buffer
                                                         SRAM 2)
power, peak workload            156.89 mW                156.57 mW
cell area                       5,926.7 um2              5,938.3 um2
lvs wells                       2,032 (tool row)         2,032 (tool row)
==============================  =======================  ====================

The second run (27 minutes, figures equal to the first's) ended
``SIGNOFF OPEN gorai_dms (not signed off): 29 passed; open: lvs; not
applicable: frozen, antenna, rebuilt, faults``; its record check
compared the 20 figures that the first run had written and passed.

The pin channel's VSS peak (14.7 mV in top run 19) is gone from the map;
the worst VSS point is now the line buffers' SRAM 2 at the die's
south-west (11.7 mV), the second worst of top run 19's map, and the
worst VDD point the tile clock trunk's third buffer (10.6 mV).

The project's own checks on this build are in
``runs/checks_12_top_run20_eco.rst``.
