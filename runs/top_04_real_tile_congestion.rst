.. ======================================================================
.. top_04_real_tile_congestion.rst    Scan ports, rows and M6 congestion
.. ======================================================================

==================================================
Top run 4: scan ports, placement check, congestion
==================================================

RTL as committed at 9309fb1, tile abstract of the placed tile (138.24 um),
``make top-place top-groute NUM_CORES=6``.

Scan ports
==========

Run 3 left seven scan inputs that drove far tiles' ``scan_in`` pins over
300 um of unbuffered wire. A buffer was first placed beside each scan
port, and the report then showed the wire itself, since the tiles' input
pins carry no slew limit and ``repair_design`` saw nothing to repair::

    scan_in_6_port_buffer13/Y (BUFx24_ASAP7_75t_SL)   86.0 fF   424.1 ps
    u_tile_3/scan_in[0] (dms_tile)       slew 1509.9   500.2   924.4 ps
    slack -41.9 ps

``repair_design -max_wire_length 100`` now adds repeaters on every net
longer than 100 um. Placed WNS went from -41.9 ps to +11.4 ps, TNS to 0.

Placement check
===============

``check_placement`` failed on two end caps (DPL-0004) of a row in the
west SRAM pin channel. The row's centre lay inside the channel but its top
edge lay 0.1 um into the blockage above it. Rows are now kept only where
they lie wholly inside a fence, strip or channel, and the check passes.

M6 congestion with the real tile
================================

The global route of this placement (5 congestion rounds, overflow
allowed, stock 0.25 derating) ended with overflow on M6::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M6      1227469    512669   41.77%      5 / 0 / 23795
    M7      1859363    162574    8.74%      1 / 4 / 622
    north row: busiest M6 cut at x = 310.6 um, 2235 of 2146 tracks (104%)
    south row: busiest M6 cut at x = 310.6 um, 2116 of 2164 tracks (98%)

The overflow report placed nearly every overflowed gcell at the east end
of the rows and within about 40 um of the spine (for example (298.1,
83.8), (294.1, 174.4), (333.5, 166.4)), on nets of ``u_collect`` and
``u_passthru``. A count of the nets whose pins span the cut at x = 300 um
in the north row gave 1,062, of which 573 are collector nets (the result
bits of tiles 0 to 2), which agrees with the specification's estimate.
The demand was not too high for the row; it was packed. The collector fence
was 14.6 x 56.7 um, centred on the spine, so every result bit of both
rows ran to the rows' spine-side M6 tracks over the last tile.

Fix: the collector fence is a comb of twelve stripes of 14.6 x 4.9 um
spread over the whole height of the east column (52.5%), and the east
pins span it. M6 and M7 keep 95% of their tracks in global routing
(adjustment 0.05), because no cell pin needs access over the tiles; M2 to
M5 keep the stock 0.25. The result of the change is in top run 5.

Not concluded: the gcell capacities of the map (``getCapacity``) count
M6 at 8.9 tracks a gcell over the tiles, while the router's overflow
report gives 3 for the same gcells; the cause of the difference was not
found. The busiest-cut figures above use the map's capacities.

=====================  ============  ============
figure                 run 3         run 4
=====================  ============  ============
placed WNS (SS)        -225.5 ps     +11.4 ps
placed TNS (SS)        -0.80 ns      0
hold (FF, ideal)       -7.3 ps       -7.3 ps
check_placement        2 faults      clean
M6 overflow (5 rounds) not routed    23,795
busiest M6 cut         not routed    104% / 98%
=====================  ============  ============
