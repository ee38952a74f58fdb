.. ======================================================================
.. checks_13_top_run21_eco.rst    Own checks on top run 21's ECO and swaps
.. ======================================================================

================================================================
Checks run 13: own checks on top run 21 after its ECO and swaps
================================================================

``make -k check-top-floorplan``, ``make -k check-scan-shift`` and ``make
-k clock-report`` (beside the sign-off run), then ``make -k
check-tile-wells``, ``make -k check-targets`` and ``make -k pictures``
ran on the final databases of tile run 7 and of top run 21 built from
its threshold swaps' database (``5_5_swap``, after the ECO), with the
SPEF and IR results of both levels' sign-off runs on the same build.
``make xprop`` ran on the same checkout beside the first, stopped
sign-off (it reads the RTL alone). The targets step exited 2 on its two
misses, and ``make -k check-flat-timing`` (last, 07:11) exited 2 on its
slow corner's miss; every other step exited 0. The figures below are
copied from the steps' output.

- Top floorplan: ``FLOORPLAN CHECK PASSED``, every item; utilization
  48.0% of 11,805 um2 of fences and strips (5,670 um2 of cells) against
  54% +- 6; hub 51.1%, stage-1 strip 57.9%, collector 47.6%; chains of
  1,432, 1,432, 1,432, 1,433 and 86 flip-flops; 18 macros, no fault.
- Scan shift: ``SCAN SHIFT PASS``, all 21 chains of the final top
  netlist, the tiles' chains included (longest 1,433 flip-flops, 28,639
  in all).
- Four-state run: ``xprop: PASS``.
- Tile n-wells: ``PASS 2032 untapped n-wells, all the tiles' own
  (8 x 254); 5 listed places inside tiles``.
- Clock report: ``core_clk`` 5,732 sinks, 846.9 to 1,186.4 ps at SS and
  527.4 to 786.0 ps at FF at the registers, the same as top run 20's
  (checks run 12); ``cfg_clk`` 88 sinks, 374.1 to 446.4 ps at SS.
- Flat timing, with the sign-off SPEF of both levels: ``FLAT TIMING
  MISS at the slow corner: setup_wns -12.1 ps`` (TNS -27.2 ps), on the
  input port ``mos_valid`` into ``u_front/descriptor_write``; the top on
  the tile's views reads +9.0 ps and the tile alone +7.8 ps, so the
  flat session loses 19.9 ps on this port path (top run 20: -10.0 ps on
  the same port into a front-end clock gate). Hold +16.0 ps at SS and
  ``FLAT TIMING PASS at the fast corner`` (hold +5.5 ps, setup
  +175.4 ps).
- IR sums (tile + top): VDD 0.12 + 1.53 = 1.65%, VSS 0.12 + 1.67 =
  1.79%, against 2.4%: PASS.

==============================  ========  ==============  ====================
target                          limit     run 21 after    run 20 after
                                          ECO and swaps   ECO and swaps
                                                          (checks run 12)
==============================  ========  ==============  ====================
tile utilization                58%       61.5% (miss)    61.5% (miss)
hub fence                       54%       51.1%           51.1%
stage-1 strip (west)            54%       57.9% (miss)    54.7% (miss)
collector comb                  54%       47.6%           47.6%
widest tile channel             12 um     10.2 um         10.2 um
SLVT share, top's own cells     35%       16.5%           16.7%
SLVT share, all cells           35%       1.8%            1.8%
==============================  ========  ==============  ====================

The stage-1 strip holds 315 um2 of cells in 544 um2 (298 um2 in top run
20): the ECO's hold cells on paths from input ports, at the 20 ps port
margin, stand in it. Which of the 563 hold cells those are was not read.
