.. ======================================================================
.. top_08_collector_grid_views.rst    Top run 8, from synthesis to sign-off
.. ======================================================================

===============================================================
Top run 8: register names, tile views, collector column and grid
===============================================================

Top run 8 rebuilds the top from synthesis with the changes that the
reports of top run 7 called for. The tile's layout is that of tile run 5;
only its timing views were written again (section 2).

1. Register names in synthesis
==============================

The rtl check of top run 7 left 433 registers not shown equal to the RTL.
Trial syntheses of the top, each followed by ``signoff run --only rtl`` on
the synthesized netlist, found three causes, none of them a functional
difference:

- Register arrays of the window builder were read as memories and
  widened into one word, so that RTL ``row_buffer[i][j]`` became
  ``row_buffer[0][3*i+j]`` in the netlist (``Widening base width of memory
  row_buffer ... by factor 8``). This gave 324 of the 455 RTL registers
  without a partner, and the one register reported as differing.
- ``opt_merge`` merged the eight copies of ``step_select`` (one per stream,
  kept apart in the RTL to limit the select fanout) and shared bits of
  ``group_row``, ``group_column``, ``group_phase`` and ``load_base``.
- ``opt_dff`` held ``line_last_column[2:0]`` at 111, which it always loads,
  so every front-end register that reads ``column_at_end`` had no partner
  (the check starts both designs from arbitrary states).

An Icarus run of the synthesized window builder against its RTL (40,000
random cycles, three resets) compared ``row_buffer`` and every output with
no mismatch, and reported 1,835 mismatches with two bits of the mapping
swapped.

The following table gives the trial syntheses (3 threads, ABC varies the
cell count by up to about 300 between runs).

=================================================  ========  ===========  ==========================
synthesis                                           cells    flip-flops   rtl check
=================================================  ========  ===========  ==========================
top run 7 (stock settings)                          25,861   5,703        433 differ
arrays as registers (``--no-implicit-memories``)    25,760   5,703        138 differ
and ``keep`` on the copied registers                25,777   5,820        24 differ
and ``line_last_column[8:3]`` in the RTL            25,777   5,820        PASS, 5,815 of 5,815
=================================================  ========  ===========  ==========================

The flow now reads arrays as registers (``SYNTH_SLANG_ARGS``), puts
``keep`` on the copies (``flow/gorai_dms/synth_keep.tcl``), and the front
end holds only bits 8:3 of the last column, since a line is a whole number
of 8-column groups. The bench (13 of 13) and coverage passed on the
changed RTL.

2. Tile views without parasitics
================================

The flat timing of top run 7 read hold -97.8 ps at FF into the tiles,
where the top timed with the tile's views read -15.8 ps. The views were
written after ``extract_parasitics``, whose result does not reach the
timer, so they held no wiring inside the tile. With the SPEF read back
before ``write_timing_model``:

=========================================  ============  ==============
view value                                  before        SPEF read
=========================================  ============  ==============
``core_clk`` pin capacitance, FF            2.78 fF       12.08 fF
tile clock insertion, FF (min/max)          148/154 ps    188/198 ps
tile clock insertion, SS (min/max)          247/294 ps    300/331 ps
hold arc of ``win_data[0]``, FF             58.7/65.2 ps  89.7/97.7 ps
=========================================  ============  ==============

On the routed top of top run 7 the worst hold path into a tile
(``u_window/win_data[80]`` to ``u_tile_5/in_win[0]``) then reads -76.1 ps
with the view against -97.8 ps flat; most of the rest is the 291 ps slew
at ``u_tile_5``'s clock pin, which a view takes as an ideal edge. The
tile's views were written again, the top's clock tree now balances
against the longer insertion, and a buffer stands at each tile's clock
pin. The top's own views had the same fault and take the same fix.

3. Floorplan and grid
=====================

===================================  =====================  =====================
item                                  top run 7              top run 8
===================================  =====================  =====================
outline                               369.8 x 286.7 um       384.9 x 286.7 um, 1.34:1
collector column                      14.6 um, comb at 52.5%  29.7 um, comb at 42.1%
first row                             at the die's edge      one row above it
M8 straps, each rail                  0.8 um every 10.8 um   2.0 um every 5.4 um
M9 straps, each rail                  4.0 um every 10 um     2.0 um every 5 um
via stacks onto the tiles' M5         7 cuts long            at most 4 cuts long
bump sources                          one point a strap      every 4 um along it
===================================  =====================  =====================

- Every router violation of top run 7 lay in the collector column, where
  the 1,536 result bits drop from M6 to cell pins. The column is twice as
  wide and its comb holds cells at 45% of its area.
- The row at y = 0 had its VSS rail on the die's edge, where the grid
  puts no via, and 40 cells were cut off from VSS. The core now starts one
  row above; the legalizer counts rows from the core's edge (with the row
  dropped but the core at the edge, it reported the top row of every
  fenced box outside its region, DPL-0008, 348 cells).
- The grid was five times weaker across (M8) than along (M9), and VDD
  dropped 3.08% at the hub's west edge. M8 now carries 37% of its width
  per rail. M9's straps stay at its largest width of 2 um (they were
  4 um, which the deck's M9.W.5 as coded lets pass).
- The via stacks from M8 to the tiles' M5 straps put 738 nm M6 pads on
  M6, over the 640 nm largest width (M6.W.2, 266 shapes); four cuts give
  396 nm.

4. Placement and clock tree
===========================

Placement (``make top-place``) ends at +11.8 ps setup at SS, TNS 0, with
4,965 um2 of cells. The clock-tree stage was run six times, the first
three on a placement with the stage-1 strip at 54%.

=====  ==========================================  ====================================================
try    change                                      result
=====  ==========================================  ====================================================
1      tile pin buffers                            DPL-0036 after the tree: ``clkload10`` and
                                                   ``wire6464`` have no site within 60 um
2      legalization after the tree up to 100 um    DPL-0017 after hold repair (a hub flop)
3      legalization after repair up to 100 um      legal, but -1,010.8 ps at SS: hold buffers of the
                                                   pass-through inputs pushed out of the full
                                                   stage-1 strip (slew 623 ps)
4      port balance, stage-1 strip at 40%          DPL-0036: dummy inverter ``clkload17``
5      ``-obstruction_aware``                      DPL-0036: ``clkload17`` again, at the die's north
                                                   edge over tile 3, left to a channel strip whose
                                                   rows are narrower than the cell
6      strips taken only by cells that fit         completes: -685.6 ps at SS (TNS -210.7 ns), hold
                                                   -112.2 ps at SS and -107.8 ps at FF
=====  ==========================================  ====================================================

The last try's figures, by step of the stage:

==============================  ============  ============  ===========
step                            setup SS      hold SS       hold FF
==============================  ============  ============  ===========
after the tree                  -195.7 ps     -241.9 ps     -206.0 ps
after the port balance          -172.0 ps     -220.0 ps     -191.7 ps
after setup repair              -56.1 ps      not read      not read
after hold repair, legalized    -685.6 ps     -112.2 ps     -107.8 ps
==============================  ============  ============  ===========

- With the tile's views corrected, hold before repair reads -206 ps at FF
  (TNS -232 ns) against -9.5 ps at placement: the tile pins now ask for
  the longer insertion, and the tree does not deliver it.
- The port balance found 845 port registers and left the worst 106.6 ps
  from their mean at SS after three rounds. On the placement of top run 7
  (old views) it had reached 26.3 ps.
- Hold repair resized 407 cells and added 16 buffers. The worst setup
  path then runs through three HB4xp67 cells that repair put inside
  ``u_window``'s logic (``hold7491``, ``u_window/hold8583``,
  ``u_window/hold8584``, 150 to 214 ps each at SS), and the tree reaches
  ``u_window``'s frame gate through six wire buffers and an ICGx1 with
  206 ps of output slew.
- Two copies of the stage on the same placement, in a scratch folder:
  without ``-obstruction_aware`` the tree's figures were the same to the
  0.1 ps, and without the port balance as well the stage ended at
  -794.8 ps setup at SS and -123.0 ps hold at FF (28 hold buffers). The
  setup loss comes from hold repair and the legalization after it, not
  from the balance.
- ``scripts/clock_report.tcl`` on the stage's database at SS: the
  registers' clock arrives 1,019 to 1,501 ps after the port (344.5 ps
  apart), the tiles' pins 763 to 1,001 ps. Against the tiles' insertion of
  300 to 331 ps, tiles 0, 2, 3, 6 and 7 are clocked about 200 ps earlier
  than tiles 1, 4 and 5, and the tree as a whole is not balanced well
  enough for the port budgets or for hold into the tiles. The tree needs
  a trunk of its own to the tiles and the port registers.
- The stage's database (``4_cts.odb``) is not fit to route, so top run 8
  was not routed. Global route was tried on the database of try 3 and
  stopped after 30 minutes and 48 extra rounds; its placement had been
  ruined by legalization, so it judged nothing.

5. Tile sign-off again
======================

The tile's whole run was repeated with the new IR sources (the top's M8
stacks at 5.4 um): SIGNOFF PASS dms_tile, 26 checks. Static drop VDD
0.0996% and VSS 0.106% (0.290% before), setup +8.5 ps at SS, hold +7.2 ps
at FF, power 4.53 mW.

6. Not run
==========

- Top detailed route, ECO, fill, GDS, views and the top's whole sign-off
  run; the top's last whole run remains that of top run 7.
- ``make signoff`` from a clean checkout.
- IR of the new top grid: the grid exists only on unrouted databases.
- The rtl check on a routed netlist of the new synthesis.
