.. ======================================================================
.. top_03_passthru_fence.rst    Top placement with the pass-through fixed
.. ======================================================================

==============================================
Top run 3: pass-through cells and scan_en
==============================================

Same RTL and tile abstract as top run 2, ``make top-place NUM_CORES=8``.

Cause found in run 2: the ASAP7 scan flip-flop has only a QN output, so
synthesis put an inverter after each stage-2 register, and the fence rule
(by instance name) placed those inverters in the hub, 330 um west of the
pins::

    u_passthru/_0591_ (INVx4, drives pt_out_data[177])   x = 33 um, fence hub
    pt_out_data[177]                                      x = 370 um

Fix: a pass-through cell that drives a stage-1 register stands with
stage 1, and every other pass-through cell with stage 2 in the east
column. The electrical repair now runs with the case analysis on
``scan_en`` lifted, so ``scan_en`` is buffered.

===================  ============  ==========  ============  ==========
stage                WNS run 2     WNS run 3   TNS run 2     TNS run 3
===================  ============  ==========  ============  ==========
global placement     -1,123 ps     -669 ps     -322.8 ns     -51.3 ns
electrical repair    -357.0 ps     -225.5 ps   -76.2 ns      -0.80 ns
timing repair        -258.5 ps     -225.5 ps   -55.7 ns      -0.80 ns
===================  ============  ==========  ============  ==========

Hold at FF is -7.3 ps with ideal clocks. Cell area 4,852 um2. Seven
endpoints still fail. The report lists the five worst, and each is a scan
input port wired straight to a far tile's ``scan_in`` pin::

    scan_in[6] (in)   86.3 fF, slew 516 ps   1108.0 ps
    u_tile_3/scan_in[0]   required 882.5 ps, slack -225.5 ps

The other two failing endpoints were not listed by the report. The scan
inputs need an
input buffer and repeaters in the channels (``buffer_ports`` skips them,
and the electrical report lists their slew, 516 ps against 320 ps).
``check_placement`` still fails on two cells out of rows (DPL-0004), so
the database stands as ``3_place.unchecked.odb``; no global route was run
on this placement.
