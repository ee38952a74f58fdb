.. ======================================================================
.. checks_12_top_run20_eco.rst    Own checks on top run 20's ECO and swaps
.. ======================================================================

================================================================
Checks run 12: own checks on top run 20 after its ECO and swaps
================================================================

``make -k check-scan-shift xprop`` (beside the sign-off run),
``make clock-report``, ``make -k check-flat-timing`` and ``make -k
check-tile-wells check-targets`` ran on the final databases of tile
run 6 (as rebuilt in top run 19) and of top run 20 built from its
threshold swaps' database (``5_5_swap``, after the ECO), with the SPEF
of both levels' sign-off runs on the same build. The last make exited
2, because the targets step found a miss; every step ran to its end.
The figures below are copied from the steps' output.

- Scan shift: ``SCAN SHIFT PASS``, all 21 chains of the final top
  netlist, the tiles' chains included.
- Four-state run: ``xprop: PASS``.
- Tile n-wells: ``PASS 2032 untapped n-wells, all the tiles' own
  (8 x 254); 5 listed places inside tiles``.
- Clock report: ``core_clk`` 5,732 sinks, 846.9 to 1,186.4 ps at SS and
  527.4 to 786.0 ps at FF at the registers (top run 19 after its ECO,
  checks run 11: 855.2 to 1,209.9 ps at SS); ``cfg_clk`` 88 sinks,
  374.1 to 446.4 ps at SS.
- IR sums (tile + top): VDD 0.12 + 1.51 = 1.64%, VSS 0.12 + 1.67 =
  1.79%, against 2.4%: PASS. The step prints the top's run as FAIL,
  since that run's ir check failed on its pending row (nothing was left
  under it); both of its drop items passed.

The targets are read on the final top, ECO cells included:

==============================  ========  ==============  ====================
target                          limit     run 20 after    run 19 after
                                          ECO and swaps   ECO and swaps
                                                          (checks run 11)
==============================  ========  ==============  ====================
tile utilization                58%       61.5% (miss)    61.5% (miss)
hub fence                       54%       51.1%           51.0%
west stage-1 strip fence        54%       54.7% (miss)    53.6%
collector fence                 54%       47.6%           47.4%
plain channels                  12 um     10.2            10.2
top SLVT share                  35%       16.7%           16.8%
all levels' SLVT share          35%       1.8%            1.8%
==============================  ========  ==============  ====================

The west strip holds 298 um2 of cells in 544 um2. Counted on both final
databases by cell name (a scratch OpenROAD session, centres inside the
``west_stage`` region): 39 of top run 20's ECO hold cells stand in the
strip (36 HB1xp67, 3 BUFx2; top run 19: 1), since the ECO's margin on
paths from input ports rose to 20 ps, and 653 of the tree stage's hold
cells (top run 19: 601).

Flat timing (ps), from ``difference_slow.txt`` and
``difference_fast.txt``:

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +7.8     +11.8    -10.0    +131.4   +227.4   +193.5
setup TNS                   0        0        -12.0    0        0        0
hold WNS                    +26.1    +5.6     +5.6     +6.5     +5.6     +5.6
hold TNS                    0        0        0        0        0        0
setup, data out of a tile   --       +125.2   +172.1   --       +461.3   +483.3
setup, data into a tile     --       +128.1   +73.3    --       +451.9   +419.8
hold, data out of a tile    --       +157.4   +103.4   --       +79.5    +50.4
hold, data into a tile      --       +181.4   +179.3   --       +90.5    +88.3
setup, scan into a tile     --       +68.3    +9.7     --       +229.1   +193.5
setup, scan out of a tile   --       +39.8    +100.8   --       +241.0   +274.3
==========================  =======  =======  =======  =======  =======  =======

The flat session's worst setup path at SS runs from the input port
``mos_valid`` into the clock gate enable of
``u_front/g_descriptor[0].u_gate`` (-10.0 ps; the top on its views
+11.8 ps). As in checks runs 10 and 11, an input port's delay counts
from the mean clock arrival, which the flat session takes over the
tiles' registers as well: its reference pin is a register inside tile
5 (``u_tile_5/g_lane[25].u_lane/accum[16]``, 858.1 ps at SS). Hold is
met at both corners, flat and on the views.

In this run the flat step printed its figures and failed only when it
could not run; it judged no slack, so its make exited 0 with the setup
miss above. ``scripts/flat_timing.tcl`` now ends its flat view with a
verdict (``FLAT TIMING MISS`` and exit 1 on a negative worst setup or
hold slack, ``FLAT TIMING PASS`` otherwise). Its flat view was run again
by hand on the same netlists and SPEF, into ``build/checks/flat_verdict``
(a copy of the step's folder): ``FLAT TIMING MISS at the slow corner:
setup_wns -10.0 ps`` with exit 1, and ``FLAT TIMING PASS at the fast
corner``. The miss stands in ``signoff/pending``.
