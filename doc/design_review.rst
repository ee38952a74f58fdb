.. ======================================================================
.. design_review.rst    Faults found in the plan and their coverage
.. ======================================================================

=============================
Gorai-DMS design review table
=============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete
cases through it. Each fault below was shown with a failing case. The
table gives the fix now in the specification and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``) as the
sign-off command names them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Rows 0 to 2 all read row 0, so six buffers fill at the top of a
       frame and the next line waits 3 Tp - 2 Tin. At the bottom a ring
       that advances one buffer per row overwrites row H-4 while row H-1
       still reads it when frames follow back to back.
     - high
     - A buffer is released after the last row that reads it, counting
       reflections, and ``mos_ready`` stays low until then. Both stall
       bounds are stated (specification 3.3).
     - Bench ``test=sensor`` (longest stall against the bound) and
       ``test=b2b`` (H = 8 frames back to back, last rows checked).
   * - 2
     - Layer 3 of a frame's last group runs in the next period, so with
       no next frame the last eight beats never leave.
     - medium
     - One flush period with only the layer-3 slots valid after a
       frame's last group (specification 3.1).
     - Bench ``test=func`` (one frame, then 5,000 idle cycles with every
       beat delivered).
   * - 3
     - Settings taken at the next frame's ``mos_sof`` make the back end
       finish the previous frame with the new size.
     - high
     - Settings travel with the frame (specification 2.3).
     - Bench ``test=b2b`` (sizes and shifts differ per frame).
   * - 4
     - With each phase's first weight sign drawn at random, the weight
       bus toggles only about half of its bits at a phase change.
     - medium
     - One random sign per lane for all phases, alternating by word.
     - ``tests/test_model.py`` toggle test over the sequencer's read
       order, and its check on a bad weight set.
   * - 5
     - The reset synchronizer delays entry and exit, so pass-through
       beats are dropped after ``core_rst_n`` rises and ``mos_ready`` runs
       on after the pin falls.
     - high
     - The pass-through has no reset. Each port's entry and exit latency
       and each reset's minimum length are stated (interface 5).
     - Bench ``test=resets`` (pass-through continuity, access in the
       first cycle after the exit latency).
   * - 6
     - A core reset clears the core-side acknowledge after one to four
       cycles, so a write is reported done and lost, or repeated.
     - medium
     - The core half of the bridge is reset only from ``cfg_rst_n``, holds a
       request through a core reset and performs it afterwards.
     - Bench ``test=resets`` and ``test=cfg_reset`` (reset in each cycle
       of a handshake).
   * - 7
     - A registered ``scan_en`` at the tile edge is itself on a chain, so
       the tile's scan enables follow chain data in shift mode.
     - medium
     - ``scan_en`` is a buffered net into the tile.
     - Scan shift simulation through every chain of the top
       (``make check-scan-shift``): passed on all 21 chains of top run 20
       after its ECO (checks run 12).
   * - 8
     - Two mirrored SRAM pair columns do not fit a 75 um hub, nor one
       column in a 231 um die.
     - high
     - Two pair columns of about 44.5 um, a hub of about 90 um and a die
       of about 300 x 230 um.
     - ``make ci-top-floorplan`` in CI on the top's floorplan, and
       ``make check-top-floorplan`` in ``make signoff`` on the final
       top: macro legality (fixed, inside the die, on the grid, no
       overlap) and the orientation of the 8 tiles and 10 SRAMs
       (``scripts/check_floorplan_top.tcl``).
   * - 9
     - Measured over all free area, the top's logic sits near 13% and
       cannot reach 54%.
     - high
     - Fenced regions sized at 54% with placement blockages on the rest.
     - ``make ci-top-floorplan`` in CI (the fences' fill by their
       members at the floorplan, 42% +- 6) and ``make check-top-floorplan``
       in ``make signoff`` (placed cells in fences and strips, 54% +- 6);
       ``make check-targets`` holds each fence to 54%.
   * - 10
     - With the pass-through on one row, the busiest M6 cut over the tiles
       runs at about 87% with a strong M8 grid.
     - medium
     - The pass-through is split over both rows, and the grid's strength
       is in M9 with narrow M8 over the tiles.
     - Global-route congestion report of the placed top, and the
       sign-off IR check with bump sources on the routed top.

2 Second review
===============

A second reading of the plan and the requirements found the cases below.
Each is entered with the state of the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - W = 64, H = 8, two lines lost: ``mos_sof`` arrives after rows 0 to
       5. Row 4 waits for row 6, which never comes, and ``mos_ready``
       stays low until a core reset. Lines after a core reset arrive
       without ``mos_sof`` and mix into an old frame.
     - high
     - An early ``mos_sof`` is held while the old frame is padded to H
       lines with its last sample (``EARLY_SOF``). Beats after line H-1
       or after a reset are discarded until ``mos_sof`` (``NO_FRAME``).
     - Bench ``test=edges`` (early ``mos_sof`` after six lines and inside
       a line and at a line's last beat, beats before any ``mos_sof``),
       model tests.
   * - 12
     - H changes from 2048 to 1024 10 us into a frame. A sequencer that
       reads the settings registers when row 0 starts ends the frame at
       row 1023 while the front end stores 2048 lines.
     - high
     - Only the front end samples the settings registers, at
       ``mos_sof``. The back end loads the front end's copy when row 0
       starts.
     - Bench ``test=b2b`` (next frame's settings written inline right
       after each ``mos_sof``) and ``test=func`` (every setting rewritten
       after ``mos_sof``).
   * - 13
     - ``cfg_rst_n`` falls after the first acknowledge synchronizer stage
       has captured 1. The core half clears in about 3 ns and the cfg
       half 20 to 30 ns later, so ``cfg_ack`` rises with cleared
       ``cfg_rdata``.
     - medium
     - The core half is reset from a ``cfg_clk`` flip-flop one cycle
       behind the cfg half's synchronized reset, so the cfg half closes
       first.
     - Bench ``test=cfg_reset`` (reset in each cycle of a read
       handshake).
   * - 14
     - The top feeds the tile's M5 straps only at its M8 via stacks. A
       tile analysed with its whole pins as sources shows no drop along
       M5, and the top sees only the abstract, so the drop between stacks
       (about 0.64% in the example) is in neither figure.
     - medium
     - The tile's IR analysis takes its sources only at the M8 stack
       positions of the worst-aligned copy, and the M8 pitch is derived
       from the tile's 0.4% with the M5 drop included
       (specification 7).
     - Tile ``signoff`` ir with the sources of
       ``signoff/dms_tile_ir.toml`` (north-row copy, written by
       ``scripts/tile_ir_sources.py``): 0.290% against the tile's 0.4%
       (tile run 5).
