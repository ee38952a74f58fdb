.. ======================================================================
.. top_18_spine_mouth.rst    Top run 18, weight banks' gap on the spine
.. ======================================================================

=================================================
Top run 18: the weight banks' gap on the spine
=================================================

Top run 18 is built from the floorplan at commit b5916c9 (branch run18):
top run 17's flow with the ECO changes of commits 3b9b4dc, 610f712 and
8b3b957, and two changes of its own (commits 0e5c332 and 414a167 on
main, the latter a comment only). It is made in a worktree with its
own build folder, into which top run 17's tile (tile run 6) and top
synthesis were copied; make kept both and built from the floorplan.

Cause
=====

After its 5 passes, the ECO router of top run 17 left 56 violations.
Of these, 54 stood at the ends of weight bank 0 and bank 1 next to the
spine, at x = 44 to 47 um, 62 to 66 um and 85 to 87 um (the banks'
west edge, the pin channel and the east edge), at y = 130 to 150 um.
They are shorts and spacing faults on M4 to M6 between spine nets
(``win_data``, ``wgt_data``, ``u_passthru`` stage 1 data, the tile
clock trunk) and the banks' M4 pins and obstructions. The east pair
column held banks 2 and 3 from y = 46.2 to 130.2 um and banks 0 and 1
from 134.4 to 218.4 um, so the gap between them lay 11 um south of the
spine (138.2 to 148.4 um). Every net from the hub to the spine crossed
the south end of bank 0 and bank 1 on M6, the only horizontal layer
over a bank, and came down to M4 at a bank edge. 50 of the route
stage's 143 violations stood there as well, and 91 in the collector
column.

Fix
===

Banks 2 and 3 now end at the south tile row's top (y = 138.0 um) and
banks 0 and 1 start at the north row's foot (148.6 um). The 10.6 um gap
between them lines up with the spine, so the spine's nets leave the hub
on M2 to M4. At global route the gap's M3 and M5 are 26 to 75% used
and its M4 83 to 95%. On top run 17 the banks blocked M3 and M4 there,
and M5 was 68 to 96% used.

===========================  ===============  ===============
stage                        top run 17       top run 18
===========================  ===============  ===============
placement, setup SS          +83.3 ps         +37.7 ps
tree, register mean SS       864.1 ps         861.0 ps
tree, after repair, SS       -57.8 ps         -82.3 ps
tree, hold SS / FF           +7.5 / +0.9 ps   +3.7 / +0.1 ps
port registers from mean,    65.3 ps          45.4 ps
tree stage estimate, SS
clock nets with the trunk    1,158            1,299
rule (tree stage)
global route, setup SS       +1.1 ps          -82.1 ps
global route, hold SS / FF   -1.4 / +1.6 ps   +5.8 / -1.0 ps
hold cells at global route   71               137
global route overflow        1,297            1,198
(M6 over the tiles)          (1,259)          (1,180)
cell area at global route    5,877 um2        5,906 um2
===========================  ===============  ===============

Global route ends with 5 setup misses at SS (-387.9 ps in all), every
one from a ``pt_in_data`` port to a pass-through stage 1 register
through three hold cells. On the worst (``pt_in_data[71]``, -82.1 ps)
an HB2xp67 drives 10.1 fF at 234 ps of slew; the legalizer had brought
6 new cells into the west strip, the farthest from 85.8 um. Setup had
been met (+5.9 ps) before those hold cells.

Clock-gate clusters
===================

The first tree built on this floorplan put the registers' mean at
1,160 ps at SS (top run 17: 864 ps), and after its repair setup was
-284.7 ps. The tree builder treats the 65 clock gates as a macro tree
and clusters them in fours up to its default diameter of 276 um, which
joined gates of the hub and of the collector. The cluster buffers went
to the south die edge (the tree's top buffers at y = 0.3 to 1.4 um
against 283 to 286 um on top run 17's), far from the port on the north
edge, and the register tree got 13 delay buffers at its root where top
run 17's had 7. With the clusters kept within 40 um
(``-macro_clustering_max_diameter 40``), the mean came back to
861.0 ps. That tree is the one in the table.

Collector spread trial
======================

The collector's stripes were filled very unevenly on top run 17: 68 to
81% in the seven middle stripes after placement and 0 to 32% in the
others, against 40% planned. The global placer packs the middle ones
and the legalizer snaps its cells into the nearest stripe. A trial
spread the collector's cells over all twelve stripes after global
placement, each in proportion to its area and in the same order in y.
Setup after global placement went from -874.1 to -1,039.5 ps, the
electrical repair added 5,339 buffers (4,886 without the spread), and
the legalizer stopped (DPL-0036) on 50 ``u_collect`` wire buffers that
it could not place within 60 um. The trial was dropped; top run 17's
ECO router had left only 2 of its 56 violations in the collector.

West strip filled to 18%
========================

For the 5 misses above, the west strip was made taller: filled to 18%
of its rows by the stage-1 registers instead of 25% (commit aeed32c).
Floorplan and placement were run again in this run's build folder, and
placement read +83.1 ps of setup at SS (+37.7 ps with the strip at
25%). The tree stage and global route of that floorplan were running
when the machine was replaced, and their results were lost with the
build folder. The change goes on into top run 19, which is built from a
clean build folder.

Not run
=======

The route stage, the ECO and the sign-off of this run were not run.
