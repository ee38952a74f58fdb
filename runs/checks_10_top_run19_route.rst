.. ======================================================================
.. checks_10_top_run19_route.rst    Own checks on top run 19's route stage
.. ======================================================================

==============================================================
Checks run 10: own checks on top run 19's route stage
==============================================================

The own checks were run on the final databases of the rebuilt tile and
of top run 19 built from its route stage's database (``5_2_route``, no
ECO), with the SPEF and IR results of both levels' sign-off runs on the
same build: ``make -k check-scan-shift check-tile-wells xprop`` beside
the top's sign-off run, then ``make -k check-flat-timing check-targets
clock-report`` after it, and ``make check-tile-wells`` again once the
top's report was written (its first attempt found no report and
failed). The second make exited 2, because the targets step found
misses; every step ran to its end. The figures below are copied from
the steps' output.

- Scan shift: ``SCAN SHIFT PASS``, all 21 chains of the final top
  netlist, the tiles' chains included (longest 1,433 flip-flops, 28,639
  in all).
- Four-state run: ``xprop: PASS`` (487 idle cycles, 0 errors).
- Tile n-wells: ``PASS 2032 untapped n-wells, all the tiles' own
  (8 x 254)``.
- Clock report: ``core_clk`` 5,732 sinks, 870.7 to 1,209.9 ps at SS and
  532.2 to 797.7 ps at FF at the registers (top run 17 after its ECO:
  814.8 to 1,080.6 ps at SS); ``cfg_clk`` 88 sinks, 23.5 ps at SS.
- IR sums (tile + top): VDD 0.12 + 1.97 = 2.10%, VSS 0.12 + 2.12 =
  2.25%, against 2.4%: PASS; the step reports the top's own run as
  FAIL (VSS 2.124% against 2%).

The targets are read on the final top of the route stage, without ECO
cells:

==============================  ========  ====================  ==================
target                          limit     run 19 route stage    run 17 after ECO
                                                                (checks run 9)
==============================  ========  ====================  ==================
tile utilization                58%       61.5% (miss)          61.5%
hub fence                       54%       50.9%                 50.9%
west stage-1 strip fence        54%       53.6%                 66.3%
collector fence                 54%       47.3%                 46.9%
plain channels                  12 um     10.2                  10.2
top SLVT share                  35%       16.8%                 17.2%
==============================  ========  ====================  ==================

The west strip, filled to 18% at the floorplan, meets its target on
this database; the ECO's hold cells, which are not in it, will add to
it.

Flat timing (ps), from ``difference_slow.txt`` and ``difference_fast.txt``:

==========================  =======  =======  =======  =======  =======  =======
figure                      tile SS  top SS   flat SS  tile FF  top FF   flat FF
==========================  =======  =======  =======  =======  =======  =======
setup WNS                   +7.8     -14.7    -19.7    +131.4   +214.6   +168.3
setup TNS                   0        -18.7    -76.3    0        0        0
hold WNS                    +26.1    +9.2     +9.2     +6.5     -7.1     -7.1
hold TNS                    0        0        0        0        -51.3    -51.3
setup, data out of a tile   --       +138.2   +185.9   --       +454.9   +474.3
setup, data into a tile     --       +136.9   +82.1    --       +461.1   +425.2
hold, data out of a tile    --       +180.6   +128.0   --       +96.9    +69.1
hold, data into a tile      --       +123.9   +119.0   --       +58.2    +58.5
setup, scan into a tile     --       +82.7    -18.7    --       +227.4   +168.3
setup, scan out of a tile   --       -14.7    +87.7    --       +214.6   +270.4
==========================  =======  =======  =======  =======  =======  =======

The flat session's worst setup path at SS runs from the input port
``pt_in_valid`` to ``u_passthru/stage1_valid`` (-19.7 ps): an input
port's delay counts from the reference register, whose clock arrives
later in the flat session, which takes in the tiles' registers. A scan
path into a tile misses by 18.7 ps flat (+82.7 ps on the views). The
top on its views misses at the port ``scan_out[15]`` (-14.7 ps). The
worst hold path at FF is the top's own, ``u_regs/req_wdata[18]`` into
weight bank 1 (-7.1 ps, as in the top's sign-off). None of these has
had the ECO.
