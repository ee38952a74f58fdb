.. ======================================================================
.. checks_09_top_run17_eco.rst    Own checks on top run 17's ECO
.. ======================================================================

=========================================================
Checks run 9: own checks on top run 17 after its ECO
=========================================================

``make -j2 -k signoff`` in the worktree of top run 17 ran the own
checks (``make -k checks xprop clock-report``) after both sign-off
runs, on the final databases of tile run 6 and of top run 17 built from
its ECO's database (``5_3_eco``), with the SPEF of both levels'
sign-off runs on the same build. The make exited 2, because the
targets step found misses; every step ran to its end. The figures
below are copied from the steps' output.

- Scan shift: ``SCAN SHIFT PASS``, all 21 chains of the final top
  netlist, the tiles' chains included (longest 1,433 flip-flops).
- Four-state run: ``xprop: PASS`` (487 idle cycles, 0 errors).
- Tile n-wells: ``PASS 2032 untapped n-wells, all the tiles' own
  (8 x 254)``.
- Clock report: ``core_clk`` 5,732 sinks, 814.8 to 1,080.6 ps at SS and
  502.8 to 733.0 ps at FF at the registers; ``cfg_clk`` 88 sinks,
  14.2 ps at SS.
- IR sums (tile + top): VDD 0.12 + 1.70 = 1.83%, VSS 0.12 + 1.71 =
  1.84%, against 2.4%: PASS.

The targets are read on the final top, ECO cells included:

==============================  ========  ======  ==========================
target                          limit     run 17  run 17 route stage
                                                  (checks run 8)
==============================  ========  ======  ==========================
tile utilization                58%       61.5%   61.5%
hub fence                       54%       50.9%   50.8%
west stage-1 strip fence        54%       66.3%   66.3%
collector fence                 54%       46.9%   46.8%
plain channels                  12 um     10.2    10.2
top SLVT share                  35%       17.2%   17.2%
==============================  ========  ======  ==========================

Flat timing (ps), from ``difference_slow.txt`` and ``difference_fast.txt``:

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +7.8     +12.9    -0.8     +131.4   +234.0   +200.9
setup TNS                   0        0        -0.8     0        0        0
hold WNS                    +26.1    +4.4     +4.4     +6.5     +5.0     +5.0
hold TNS                    0        0        0        0        0        0
setup, data out of a tile   --       +193.8   +234.7   --       +470.6   +490.2
setup, data into a tile     --       +149.1   +92.5    --       +449.3   +412.8
hold, data out of a tile    --       +142.2   +89.4    --       +80.8    +53.4
hold, data into a tile      --       +190.0   +192.0   --       +87.3    +86.0
setup, scan into a tile     --       +75.1    +26.2    --       +235.6   +200.9
setup, scan out of a tile   --       +67.6    +120.9   --       +250.9   +284.3
==========================  =======  =======  =======  =======  =======  =======

The flat session misses setup at SS by 0.8 ps on one endpoint, which is
not among the paths into or out of a tile (all +26.2 ps or more). Its
start and end were not printed by the check at this run; the check now
prints the whole design's worst setup and hold paths (commit 34e22ed).
Hold is met flat at both corners.
