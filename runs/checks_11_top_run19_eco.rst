.. ======================================================================
.. checks_11_top_run19_eco.rst    Own checks on top run 19's ECO and swaps
.. ======================================================================

================================================================
Checks run 11: own checks on top run 19 after its ECO and swaps
================================================================

``make -k check-scan-shift xprop`` and ``make -k check-tile-wells
check-flat-timing check-targets clock-report`` ran on the final
databases of tile run 6 (as rebuilt in top run 19) and of top run 19
built from its threshold swaps' database (``5_5_swap``, after the ECO),
with the SPEF of both levels' sign-off runs on the same build. The second
make exited 2, because the targets step found a miss; every step ran to
its end. The figures below are copied from the steps' output.

- Scan shift: ``SCAN SHIFT PASS``, all 21 chains of the final top
  netlist, the tiles' chains included.
- Four-state run: ``xprop: PASS``.
- Tile n-wells: ``PASS 2032 untapped n-wells, all the tiles' own
  (8 x 254)``.
- Clock report: ``core_clk`` 5,732 sinks, 855.2 to 1,209.9 ps at SS and
  530.5 to 797.7 ps at FF at the registers (route stage, checks run 10:
  870.7 to 1,209.9 ps at SS); ``cfg_clk`` 88 sinks, 374.1 to 446.4 ps at
  SS.
- IR sums (tile + top): VDD 0.12 + 1.96 = 2.08%, VSS 0.12 + 2.11 =
  2.23%, against 2.4%: PASS; the step reports the top's own run as FAIL
  (VSS 2.105% against 2%).

The targets are read on the final top, ECO cells included:

==============================  ========  ==============  ====================
target                          limit     run 19 after    run 19 route stage
                                          ECO and swaps   (checks run 10)
==============================  ========  ==============  ====================
tile utilization                58%       61.5% (miss)    61.5%
hub fence                       54%       51.0%           50.9%
west stage-1 strip fence        54%       53.6%           53.6%
collector fence                 54%       47.4%           47.3%
plain channels                  12 um     10.2            10.2
top SLVT share                  35%       16.8%           16.8%
==============================  ========  ==============  ====================

The ECO's hold cells did not go into the west strip, which stays at
53.6%.

Flat timing (ps), from ``difference_slow.txt`` and ``difference_fast.txt``:

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +7.8     +3.4     -21.2    +131.4   +202.2   +166.3
setup TNS                   0        0        -43.4    0        0        0
hold WNS                    +26.1    +8.9     +8.9     +6.5     -0.7     -0.7
hold TNS                    0        0        0        0        -0.7     -0.7
setup, data out of a tile   --       +162.0   +209.7   --       +467.5   +487.5
setup, data into a tile     --       +92.6    +38.0    --       +435.3   +399.5
hold, data out of a tile    --       +178.2   +123.1   --       +98.6    +68.7
hold, data into a tile      --       +176.6   +171.7   --       +89.1    +89.2
setup, scan into a tile     --       +38.0    -21.2    --       +202.2   +166.3
setup, scan out of a tile   --       +16.7    +76.9    --       +203.2   +235.7
==========================  =======  =======  =======  =======  =======  =======

The flat session's worst setup path at SS runs from the input port
``scan_in[7]`` into tile 3's scan chain
(``u_tile_3/g_weight[0].weight_word[30]``, -21.2 ps; +38.0 ps for the
same class of path on the views). As in checks run 10, an input port's
delay counts from the mean clock arrival, which the flat session takes
over the tiles' registers as well, and the tile's own clock tree stands
in for its view's model. The worst hold path at FF is the top's own
miss at the port ``cfg_addr[1]`` (-0.7 ps, as in the top's sign-off).
