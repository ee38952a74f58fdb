.. ======================================================================
.. top_02_real_tile.rst    Top placement with the real tile abstract
.. ======================================================================

==========================================
Top run 2: placement with the real tile
==========================================

RTL 0e40247 and later hub commits (top's own flip-flops cut to 5,684),
the tile abstract of tile run 4 (63.07 x 138.24 um), ``make top-place
NUM_CORES=6``.

The first attempt stopped at the floorplan with PPL-0111: the collector
no longer copies the tiles' results, so its fenced column is 54 um tall,
and a third of it could not hold the 216 band pins. The east pin span is
now at least 75 um. A second attempt ran ``repair_timing`` for 25 minutes
at its first iteration with no progress and was stopped; repair is now
bounded to 400 iterations.

Floorplan::

    outline 369.792 x 286.740 um, aspect 1.29, west column 44.44 um, hub 88.88 um
    hub         3577.8 um2 of cells in  6656.6 um2 (33.9 x 196.3 um), 53.7%
    west_stage    94.7 um2 of cells in   182.0 um2 (3.5 x 52.7 um), 52.1%
    collector    423.3 um2 of cells in   787.3 um2 (14.6 x 54.0 um), 53.8%

Scan chains: four on ``core_clk`` of 1,403 flip-flops and one on
``cfg_clk`` of 86, all within 1,500.

===================  ============  =============  =============
stage                WNS at SS     TNS at SS      cell area
===================  ============  =============  =============
global placement     -1,123 ps     -322.8 ns      4,096 um2
electrical repair    -357.0 ps     -76.2 ns       4,905 um2
timing repair        -258.5 ps     -55.7 ns       4,907 um2
===================  ============  =============  =============

Hold at FF was -9.5 ps with ideal clocks. ``check_placement`` then failed
(DPL-0004, two cells out of rows), so the database stands as
``3_place.unchecked.odb`` and no global route was run on it.

Every one of the worst paths is a pass-through output::

    u_passthru/gen_slice[2].stage2_data[49]/QN (SDFHx3)      125.6 ps
    three BUFx6f wire buffers                                316.7 ps
    INVx4 driving 67.3 fF, slew 991.6 ps at the pin          751.3 ps
    pt_out_data[177]  required 492.8 ps (45% output budget), slack -258.5 ps

The stage-2 registers sit in the collector column, but the output wires
carry 65 to 67 fF and the last inverter drives them unbuffered, so the
east pins are still far from their registers or the wires wander. The
electrical report also shows ``scan_en`` unbuffered (slew of 124 ns at the
stage-2 flip-flops' SE pins): repair skips a net under case analysis. The
tile's flow lifts the case analysis around its repair, and the top's must
do the same. Both are the next work, with the M6 congestion of top run 1.
