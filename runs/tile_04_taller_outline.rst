.. ======================================================================
.. tile_04_taller_outline.rst    Tile placement on the taller outline
.. ======================================================================

=========================================
Tile run 4: taller outline, shared gates
=========================================

RTL 0e40247 (one clock gate per lane stage for all 32 lanes), outline
138.24 um tall, ``make tile-place tile-views NUM_CORES=8``.

=====================  ====================  ====================
figure                 run 3                 run 4
=====================  ====================  ====================
outline                79.49 x 110.16 um     63.07 x 138.24 um
cells after synthesis  38,711                38,088
cell area, synthesis   4,764 um2             4,724 um2
clock gates            139                   46
cells placed, taps     37,753, 1,417         37,356, 1,526
cell area placed       4,938 um2             4,905 um2
WNS, TNS at SS         +38.9 ps, 0           +34.6 ps, 0
WNS at FF              +206 ps               +211.9 ps
hold at SS, FF         -7.7, -9.7 ps         -7.7, -9.7 ps
SLVT share             0%                    0%
=====================  ====================  ====================

The worst path is unchanged in kind: ``g_weight[1].weight_word[8]``
through lane 9's multiplier to ``product[13]``, 34.6 ps of slack. The
hold misses are input-to-register paths with a minimum input delay of 0
and ideal clocks; hold repair follows the clock tree, which is not built
yet. The abstract (LEF and one Liberty file per corner, each written in a
session of its own from an SDC without a driving cell on the clock) was
written from this placed database, so its clock latencies are estimates
until the routed tile replaces it.
