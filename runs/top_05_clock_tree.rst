.. ======================================================================
.. top_05_clock_tree.rst    Clock tree of the top against the tiles
.. ======================================================================

==========================================
Top run 5: clock tree, SRAM clocks, repair
==========================================

Placement as in top run 4 with the collector comb (placed WNS +9.0 ps to
+58.3 ps at SS over the reruns, TNS 0), final tile views of the routed
tile (``max_clock_tree_path`` 247 ps rise, 294 ps fall at SS),
``flow/gorai_dms/cts.tcl``. Five trees were built on the same placement.
The figures are the stage's own report with placement parasitics, SS and
FF loaded together.

Trees
=====

The tree builder reads each tile's insertion delay from its view and
reaches the tile's clock pin early by that much, so the register tree
carries delay buffers (111 of them) ahead of its branches.

1. SRAM clock pins off the tree, each hung on the leaf net whose driver
   was nearest. A line buffer 135 um from that driver had 1,485 ps of
   latency against 410 to 720 ps at the registers. Hold repair then put
   delay cells (HB4xp67) on the SRAM address paths, and setup fell to
   -340.6 ps. The same run overfilled the pass-through strip with clock
   buffers (DPL-0017), which led to the fence limit of 80% for new cells.
2. The same, with a BUFx4 beside each SRAM: the SRAM came out 190 ps after
   its registers, the buffer alone taking 156 ps on the long wire.
3. SRAMs left on the tree builder's macro tree with the tiles: register
   latencies spread from 507 to 1,359 ps, setup -253.4 ps and hold
   -415.1 ps before repair.
4. SRAMs hung on the leaf with the nearest flip-flop, and
   ``-balance_levels``: setup -67.0 ps, hold -344.6 ps before repair, and
   after it -19.0 ps setup and -172.4 ps of hold left at FF on the line
   buffers' inputs (RSZ-0064). The line buffer nearest to no register was
   94 um from its leaf's nearest flip-flop.
5. As 4, with a BUFx12 placed beside that flip-flop, driving the wire to
   the SRAM. This is the flow's tree.

=================  ==========  ==========  ==========  ==========
tree               setup SS    hold SS     hold FF     after repair (SS setup / FF hold)
=================  ==========  ==========  ==========  ==========
1                  -358.1 ps   -307.2 ps   -246.7 ps   -340.6 ps / -28.6 ps
3                  -253.4 ps   -415.1 ps   -355.5 ps   not repaired
4                  -67.0 ps    -344.6 ps   -376.1 ps   -19.0 ps / -172.4 ps
5                  -67.0 ps    -182.1 ps   -193.2 ps   -6.0 ps / -0.2 ps
=================  ==========  ==========  ==========  ==========

Tree 5 took 1,161 hold buffers and added 7% of cell area (5,154 um2 to
5,527 um2). The worst setup paths after its repair are the reset pins'
bound and register-port crossings, which had counted their external
delay from the registers' mean clock arrival (806 ps here) without
adding it to the bound. The SDC now adds that arrival to the bound of
each reset pin.

Not done: the tree's skew at the registers was read from the tool's
report only (``report_clock_skew``); ``scripts/clock_report.tcl`` gives
the figures of the final database.
