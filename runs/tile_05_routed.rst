.. ======================================================================
.. tile_05_routed.rst    Tile clock tree, routing, ECO and sign-off
.. ======================================================================

========================================
Tile run 5: clock tree, routing and ECO
========================================

RTL 0e40247, the placed database of run 4, ``make tile-views NUM_CORES=8``
(clock tree, post-tree repair, global and detailed routing, ECO, fill,
final database, GDS and views), then ``signoff run signoff/dms_tile.toml``
on the final database, once before the ECO and once after it.

1 Stages
========

The following table gives each stage's figures. Timing up to global
routing is the flow's own estimate. The 5_2_route and 5_3_eco rows are
sign-off's figures on the final database built from each, with extracted
parasitics.

===========  =======  =========  ========  ========  ==========  ===========  =========
stage        cells    area um2   WNS SS    hold SS   hold FF     routing      wall time
===========  =======  =========  ========  ========  ==========  ===========  =========
4_1_cts      37,848   5,003.6    not run   not run   not run     not routed   30 s
4_cts        40,069   5,165.5    +5.8 ps   +24.9 ps  +10.0 ps    not routed   129 s
5_1_grt      40,237   5,177.8    -10.7 ps  +25.2 ps  +5.6 ps     0 overflow   379 s
5_2_route    40,237   5,177.8    -11.1 ps  +26.7 ps  -2.8 ps     0 DRC        1,450 s
5_3_eco      40,245   5,178.4    +8.5 ps   +26.8 ps  +7.2 ps     0 DRC        1,317 s
===========  =======  =========  ========  ========  ==========  ===========  =========

Fill took 15 s, the final database and its report 27 s, the stream 5 s
and the three views about 60 s. Cells count without taps (1,526),
fill and decap.

2 Clock tree
============

The tree is built with LVT buffers (BUFx4, BUFx8 and BUFx12), leaves of
16 sinks within 20 um, and M5 clock wire resistance. The builder takes
the 46 clock gates as the sinks of one tree and builds a tree behind
each gate. It then balanced the gated branches against the 44 ungated
registers with 22 delay buffers, so that the gates' clock pins stand
about 200 ps ahead of their registers at SS. The tree has 228 buffers
and 104 dummy loads.

The following table gives the insertion delay from ``core_clk`` to the
register clock pins of the final database (rising edge, extracted, in
ps), which the top balances against.

=======  ==============  ===============  ==============
corner   nominal         with 5% derates  register skew
=======  ==============  ===============  ==============
SS       277.7 to 349.5  263.8 to 366.9   71.8 nominal
FF       158.3 to 204.9  150.3 to 215.1   46.6 nominal
=======  ==============  ===============  ==============

Sign-off measured a mean arrival of 308 ps at SS, 225 ps at TT and
178 ps at FF, 57 ps of skew and 33 ps of clock-pin slew.

3 Causes and fixes
==================

The first hold repair after the tree inserted 2,459 buffers and left
port inputs up to 40 ps short of setup, with six hold buffers on inputs
that kept 52 ps of hold slack at FF. The need itself is real: a port
input captured by a gated register needs about 50 ps at FF, from the
reference register at 167.5 ps to the capturing one at 206.7 ps, 8 ps of
uncertainty and 5.4 ps of hold time. The excess came from judging setup
before the hold buffers were legalized. In the repair session a setup
pass right after hold repair found no miss, while a fresh session on the
saved database found 19::

    wgt_data[242] (in)     8.68 1019.25
    hold3489/Y ... hold2715/Y (6 x BUFx2_ASAP7_75t_R)   1249.69
    slack (VIOLATED)       -30.73

The stage now legalizes, estimates again and runs a second setup pass,
which removed 22 buffers, and ended at +5.8 ps with hold unchanged.
Repair also runs in a session of its own (``4_1_cts.odb`` to
``4_cts.odb``) that reads the SDC once, after the parasitics, because the
SDC picks its reference register from the clock arrivals. The hold
buffers (2,243, and 190 more at global routing) are mostly on the scan
paths and the 500 port inputs.

The stage report extracted once into a session with both corners and
read hold at FF as -28.9 ps. Sign-off, one corner at a time, read
-2.8 ps on one scan path. Every report now reads the SPEF for each corner
on its own, and then agrees with sign-off to 0.1 ps.

The first sign-off run left three items::

    fail port_buffers: 3 ports meet logic with no buffer or pad between:
         ctl_valid, scan_out[0], scan_out[1]
    fail setup/func/SS: -0.011123 ns, wgt_data[58] to g_weight[0].weight_word[58]$_DFF_P_/D;
         3 of 5752 endpoints miss
    fail hold/func/FF: -0.002818 ns, g_weight[1].weight_word[25]$_DFF_P_/QN to
         g_lane[13].u_lane/operand[8]$_DFF_P_/SI

The ECO stage (``flow/dms_tile/eco.tcl``) buffers the three ports, swaps
16 cells to a faster threshold and sizes one up for setup (margin 8 ps),
and puts a BUFx2
in front of the five endpoints under 8 ps of hold. ``repair_timing``'s
hold pass had reported that miss mended without a change, so these
buffers are placed by slack. A ``detailed_route`` on the routed database
routed every net again over the old wires (563,013 markers at 60% of its
first pass), so the ECO removes every signal wire and routes the tile
again along the global route stage's guides, with the 17 edited nets
routed incrementally (no overflow). A fresh global route instead left one
overflow on M3. The new routing ended with 0 violations and setup
+7.3 ps, hold +7.2 ps at FF.

The first ECO database was written after the closing extraction, which
drops the router's patches. Sign-off then found 9,410 router markers
(6,523 of them Min_Area on M2) and 14,378 DRC markers (13,462 of them
V1.M2.EN.2) on a route that the router had finished clean, and five M2
shapes of the database missing from the GDS. Written before the
extraction, the same edits gave a clean layout.

4 Sign-off
==========

The following table gives sign-off's figures before and after the ECO.
Both runs used ``signoff run signoff/dms_tile.toml --out
build/dms_tile/signoff_full``, the second with ``--record``.

=======================  ================  ================
figure                   before the ECO    after the ECO
=======================  ================  ================
setup slack, func SS     -11.1 ps (3)      +8.5 ps
setup slack, func TT     +78.7 ps          +88.8 ps
hold slack, func FF      -2.8 ps (1)       +7.2 ps
hold slack, func SS      +26.7 ps          +26.8 ps
hold slack, shift FF     -2.8 ps (1)       +7.2 ps
ports without a buffer   3                 0
placed cells             40,237            40,245
cell area                5,177.8 um2       5,178.4 um2
utilisation              61.2%             61.2%
router violations        0                 0
DRC violations           0                 0
clock skew               56.9 ps           57.5 ps
mean clock arrival, SS   308.2 ps          307.6 ps
port skew                25.7 ps           25.5 ps
clock-pin slew, TT       33.3 ps           33.9 ps
power (TT, workload)     4.53 mW           4.53 mW
static drop              0.289% (2.02 mV)  0.290% (2.03 mV)
=======================  ================  ================

The drop is taken at the 132 VDD and 143 VSS via stack points of the
north-row copy (``signoff/dms_tile_ir.toml``), whose longest unfed M5
stretch is 20.3 um against 14.8 um in the south row. It is inside the
tile's 0.4%. ``scripts/tile_ir_sources.py`` stops with an error when the
top's DEF holds no tile copy (run on the tile's own DEF).

Every check passes after the ECO except ``gatesim``. The DRC deck judged
36 of the die's 98 windows, and 11,741 markers lie in rules that stock
blocks break too.

5 Not run or not met
====================

``gatesim`` fails 12 of its 18 runs, from seed 3 and from all ones, on
the synthesized netlist exactly as on the final one::

    BENCH FAIL func: unexpected band beat row 1227 col 530 (core cycle 1, 1184)
    BENCH FAIL func: unexpected band beat row 1884 col 385 (core cycle 2, 2131)

The beats appear in the first two core cycles, before the reset has
acted, so the cause lies before layout and is listed in
``signoff/pending``. The views were written from the final database
after the ECO. Hold at FF keeps 7.2 ps for the 4 to 6 ps that flat
timing loses inside a block, which flat timing of the top has not yet
confirmed.

6 Whole run with the corrected bench
====================================

The gate simulations failed on band beats before the first reset because
the bench judged outputs from an unknown start state. The bench now
judges band beats only after the core reset has been asserted once, and
the tile's configuration runs the tile's own bench (``tb/tb_dms_tile.sv``)
as an extra bench. ``signoff run signoff/dms_tile.toml -j 4 --record``
(out ``build/signoff/dms_tile``, where the top's ``levels`` check reads
it) then ended::

    PASS  gatesim      18 of 18 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 1529 s
    SIGNOFF PASS dms_tile: 26 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, goals, faults, record

Mutants: 29 of 30 caught in the main draw and 20 of 20 in the control
draw (93.3% and 90.0% by the top's bench alone). The survivor is 12, bit
4 of the positive clip constant, which no input can show
(``runs/function_02_survivors_coverage_xprop.rst``). Setup +8.5 ps at SS,
hold +7.2 ps at FF, power 4.53 mW, static drop 0.290%, as in section 4.
