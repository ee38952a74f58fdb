.. ======================================================================
.. tile_03_timing_met.rst    Tile placement with the operand stage
.. ======================================================================

=====================================
Tile run 3: placement meets timing
=====================================

RTL 985a950, ``make tile-place NUM_CORES=8``. Run 2 (RTL 5d57c9c, operand
stage) met setup by 0.8 ps, with the neuron shift stage next at 22 ps: its
paths began at ``accum_layer`` with 480 ps of shift select and fanout ahead
of the adder. Run 3 registers the layer's shift in the accumulate stage.

=====================  ================================
figure                 run 3
=====================  ================================
outline                79.488 x 110.160 um
cells                  37,753 and 1,417 taps
cell area              4,938 um2, 58.1% of the core
flip-flops, gates      2,853, 139
scan chains            1,426 and 1,427 flip-flops
SLVT share             0% (LVT 44.8%, RVT 55.2%)
WNS, TNS at SS         +38.9 ps, 0
WNS at FF              +206 ps
hold at SS, FF         -7.7 ps, -9.7 ps (ideal clocks)
=====================  ================================

The worst paths all end in product registers, from ``weight_word`` through
a lane's multiplier. Hold misses are input-to-register paths with a
minimum input delay of 0, to be repaired after the clock tree.

The outline was too wide for the top. At 110 um the tile is 79.5 um wide,
and two rows of four with the hub and the collector column make a die of
about 435 x 230 um (1.9:1) against the 1.3:1 that the requirements set.
Run 4 makes the tile 138.24 um tall.
