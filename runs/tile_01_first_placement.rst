.. ======================================================================
.. tile_01_first_placement.rst    First placement of the tile
.. ======================================================================

==================================
Tile run 1: first placement
==================================

RTL 0713422, ``make tile-place NUM_CORES=8``, SS corner, 946.9 ps, 28 ps
setup uncertainty, 5% OCV, scan flip-flops and clock gates in.

Synthesis gave 35,445 cells and 4,410 um2 against the plan's 26,500 cells
and 2,900 um2. With LVT, RVT and SLVT offered, ABC placed 38.9% of the
cells on SLVT, and placement ended at 37.4%, over the 35% limit.

Timing repair stalled with both corners loaded and ended far from
closure. Every one of the 344 failing endpoints was a lane's product
register::

    in_step[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)         64 ps
    fanout buffers on the step select                    156 ps
    hidden1/hidden2 16:1 operand mux, layer select       436 ps
    broadcast buffers to 16 lanes                        600 ps
    9 x 8 multiplier              g_lane[15].u_lane/product[15]  1088 ps

The operand select and its fanout took 600 ps of the 947 ps period
before the multiplier began.

Fix. The weight word now reaches the tile one cycle after its control
word, and each lane registers its selected operand in that cycle
(specification, section 3.4), so the multiplier starts from two
registers. The pair sum was merged into the shift stage to keep the
six-edge result latency and the scan-chain length. Synthesis maps to LVT
and RVT only, and repair may use SLVT.

================  =============  ==============
figure            run 1          run 3
================  =============  ==============
WNS at SS         -206 ps        +38.9 ps
TNS at SS         -45.3 ns       0
failing paths     344            0
SLVT share        37.4%          0%
flip-flops        2,910          2,853
================  =============  ==============

Hold was not repaired (no clock tree yet).
