.. ======================================================================
.. checks_01_scan_flat_targets.rst    First runs of the project's own checks
.. ======================================================================

=====================================================
Checks run 1: scan shift, flat timing and targets
=====================================================

The scan chains, the timing across the tile boundary and the targets that
``signoff`` does not measure are checked by scripts of the project's own,
which ``flow/checks.mk`` runs on the final databases. Neither level had a
final database with parasitics at both levels when they were written, so
this run took the newest databases that existed. Every script was also
run once on a bad input and failed, as recorded in each section.

1 Databases
===========

The following table gives the databases that the checks read.

==============  =====================================================  =========================
name            database                                               flow
==============  =====================================================  =========================
routed tile     ``build/dms_tile/6_final.odb``, views and SPEF         2e156c6 (tile to GDS)
tile at CTS     ``build/dms_tile/4_cts.odb``                           2e156c6
placed tile     ``build/dms_tile/3_place.odb``, placed views           2e156c6
placed top      ``build/gorai_dms/3_place.odb``                        after 245582e
earlier top     ``build/gorai_dms/3_place.odb`` of an earlier build    after 9309fb1
==============  =====================================================  =========================

Each was copied to ``build/checks/dev`` before use, since the flows were
rewriting them. The top had no clock tree, routing or SPEF.

2 Scan shift
============

``scripts/scan_shift_sim.py`` writes both netlists from their databases
with ``write_verilog`` (``scripts/scan_shift_sim.tcl``), which also traces
every scan output back through buffers to the cell that drives it. The
cells are modelled from the kit's TT Liberty by Yosys, because the kit's
Verilog models use UDPs, and the clock gate and SRAMs from ``tb/models``.
``tb/tb_scan_shift.sv`` runs the top in the specification's shift mode
(``scan_en`` = 1, both clocks at 100 MHz) in Verilator. It flushes every
chain with zeros for 3,000 cycles, sends one marker bit, whose arrival
gives the chain's length and its output polarity, and then shifts a
random pattern 256 bits longer than the longest chain and compares every
bit that comes out.

A chain fails when the marker does not arrive, a bit comes out wrong, it
holds more than 1,500 flip-flops, its polarity is not one inversion per
SDFH (QN only) plus the inverters found at its end, or its last
flip-flop is not a scan flip-flop or is a synchronizer's first stage.

The following table gives the result on the placed top with the routed
tile (``make check-scan-shift``).

=========  ====================  ==========  ========  ====================================
chains     where                 flip-flops  output    last flip-flop
=========  ====================  ==========  ========  ====================================
0 to 15    tile chain 0 (even)   1,426       true      ``g_weight[0].weight_word[29]``
0 to 15    tile chain 1 (odd)    1,427       inverted  ``g_weight[2].weight_word[45]``
16 to 19   top, ``core_clk``     1,403 each  inverted  ``u_front`` registers
20         top, ``cfg_clk``      86          true      ``u_regs/cfg_rst_late_n``
=========  ====================  ==========  ========  ====================================

Every chain passed, 28,522 flip-flops in all. The run took 4.5 minutes,
of which 256 s were Verilator's build (three jobs) and 8 s the shift.

The failing case cut one link of chain 19 in a copy of the earlier top's
netlist, with the scan input of ``u_seq/bank_address[0]`` tied low
(``tests/cases/checks/scan_cut_link.py``, then ``--top-netlist`` on the copy)::

       19  top core_clk         none  -            0  u_front/second[2]$_DFF_P_   FAIL
    FAIL chain 19: no marker within 3000 cycles
    SCAN SHIFT FAIL: 1 fault(s)

The same netlist uncut passed every chain.

3 Flat timing
=============

``scripts/flat_timing.tcl`` runs in ``sta``, one corner a session, in
three views: the tile alone with its own SDC, the top linked to the
tile's Liberty view, and the flat design, in which the top is linked to
eight copies of the tile's netlist and each copy reads the tile's SPEF
with ``-path``. The top and flat views read the top's functional SDC,
with its 5% derates and uncertainties. The flat session prints WNS and TNS
of setup and hold, the worst paths through the tiles' data and scan pins,
and a table of its figures against the two levels. A SPEF must be named
for each level, or ``none`` written out, and a SPEF that is named but
missing stops the run::

    FLAT TIMING FAIL: build/signoff/gorai_dms/parasitics/SS.spef is missing
    FLAT TIMING FAIL: FLAT_TOP_SPEF is not set

Two runs were made with ideal clocks, since the top has no tree: the
placed tile with its placed views and no parasitics (A), and the routed
tile with its SPEF and routed views (B), both with the placed top without
parasitics. Both runs of the four corners took 8 minutes. The following
table gives the main figures in ps.

==========================  ==========  ==========  ==========  ==========
figure                      A, SS       A, FF       B, SS       B, FF
==========================  ==========  ==========  ==========  ==========
flat setup WNS              +93.0       +348.9      +59.9       +348.9
flat hold WNS               -12.8       -15.2       -12.8       -15.2
tile alone, setup WNS       +93.0       +229.1      +19.9       +141.4
inside a tile, flat         +93.0       +483.7      +59.9       +464.4
top on the view, setup WNS  +208.9      +348.9      +208.9      +348.9
setup into a tile, flat     +634.5      +779.0      +488.6      +707.7
setup into a tile, view     +626.4      +763.2      +586.3      +759.1
hold into a tile, flat      +67.1       +29.8       +88.5       +45.8
hold into a tile, view      +2,341.5    +1,109.2    +190.5      +89.1
==========================  ==========  ==========  ==========  ==========

The flat hold misses are the top's own (the same TNS as the top on the
view, -3,978.8 ps at SS), and every path inside a tile meets hold flat.
The tile's worst setup alone is a port path at its 70% budget, so flat
setup is 40 ps better than the tile alone in run B.

The top on the placed views reads the tile's boundary about 2.2 ns better
than flat timing at SS. The placed views hold a clock-tree path of
2,276 ps at SS (1,087 ps at FF), the unbuffered clock net of a tile
without a tree, and with ideal clocks the top's session shifted the
view's arcs by it (an output arc of 117 ps read -2,159 ps). The routed views hold 247 ps, and the gap fell to 100 ps at most.
Neither run can judge the views: that needs the top's tree, its SPEF
and propagated clocks, which ``make check-flat-timing`` uses by default.

4 Targets
=========

``scripts/targets.tcl`` measures one level's database. A cell counts in
utilization if it is a standard cell of any class, with flip-flops, clock
gates, buffers, the clock tree, tie cells and well taps, but not fill or
decap cells. The tile's figure is over its core, and each fence's is over
its region's boxes, for every counted cell whose centre lies inside. The
plain channels are the gaps between neighbouring tiles of a row and the
spine between the rows. The SLVT share counts the same cells without the
taps. The top's total takes each tile copy with the tile's own counts.
``scripts/targets_ir.py`` adds the tile's and the top's static drop on
each rail from the ``ir`` check of their sign-off reports. Each figure is
judged as printed, to one decimal. ``check_floorplan.tcl`` and
``check_floorplan_top.tcl`` now take their utilization and channel
measures from ``targets.tcl``.

The following table gives the figures. Only the routed tile is a final
database.

===============================  ========  ============================  ========
target                           limit     measured                      result
===============================  ========  ============================  ========
tile utilization, placed         58%       58.0%                         met
tile utilization, at CTS         58%       61.1%                         missed
tile utilization, routed         58%       61.2%                         missed
fence hub, placed top            54%       56.1%                         missed
fence west_stage, placed top     54%       60.8%                         missed
fence collector, placed top      54%       55.4%                         missed
widest plain channel             12 um     10.2 um (spine), 4.32 um      met
SLVT, routed tile                35%       0.2%                          met
SLVT, placed top                 35%       17.1%                         met
SLVT, all cells                  35%       1.7% of 354,112               met
static drop, tile plus top       2.4%      no sign-off report            failed
===============================  ========  ============================  ========

The tile gains 3.2 points from the clock tree and repair after a
placement at 58.0%, and the top's fences gain 1.4 to 6.8 points from the
repair buffers that join them. The outlines were sized for the
synthesized cells, so both stand as misses in ``signoff/pending``.

Each target was also shown failing on a bad input:

* channels: a copy of the placed top with ``u_tile_3`` moved 9 um east
  (``tests/cases/checks/targets_wide_channel.tcl``)::

      MISS tile_channel_width  13.3 um (at most 12.0)  widest: north u_tile_2-u_tile_3

* SLVT: copies of the tile at CTS and the placed top with every cell
  swapped to SLVT (``tests/cases/checks/targets_all_slvt.tcl``)::

      MISS tile_slvt_share    100.0 %  (at most 35.0)  40069 of 40069 cells
      MISS total_slvt_share   100.0 %  (at most 35.0)  354166 of 354166 cells, with 8 tile copies

* utilization: the tile at CTS and the placed top above, which are real
  databases.
* static drop: the hand-written reports in ``tests/cases/checks`` (not sign-off
  results) pass at 0.38% and 1.92% on VDD and miss at 0.38% and 2.11%::

      VDD         0.38    2.11    2.49  at most 2.4  MISS

  A missing report, or a tile report given as the top's, fails as well.

The shared measure first showed a fault of the top's floorplan check. On
the placed top, ``check_floorplan_top.tcl`` failed chains 6, 7, 14 and 15
("does not reach scan_out") while the shift simulation passed them. Its
trace followed at most eight buffers, and the scan nets to the east tiles
now carry a repeater every 100 um. With 32 the check passes.

5 Not run
=========

The following were not run, and stand in ``signoff/pending``:

* the scan shift, flat timing, channel and SLVT targets on the top's
  final database and netlist, which do not exist yet,
* flat timing with the top's SPEF and propagated clocks,
* the static drop sum, which needs sign-off reports with the ``ir``
  check at both levels.
