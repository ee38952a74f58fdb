.. ======================================================================
.. function_02_survivors_coverage_xprop.rst    Tile survivors, coverage, four-state run
.. ======================================================================

==========================================================
Function run 2: tile survivors, coverage, four-state run
==========================================================

1 Runs
======

The RTL is that of 0e40247 throughout and was not changed. The bench
gained one run (``+test=network +seed=8``), the model one case
(``network``), and the repository a tile testbench (``tb/tb_dms_tile.sv``)
and a four-state simulation (``make xprop``). The following commands were
run, each with its own output folder:

* ``signoff run signoff/dms_tile.toml --only lock,design,bench,mutants``
  before and after the new run, then with coverage added (the final run),
* ``signoff run signoff/gorai_dms.toml --only lock,design,bench,mutants``
  and the same with coverage added (the final run),
* ``signoff run ... --only coverage`` at both levels on the tree of
  f703892, for the figures before,
* ``scripts/xprop_sim.sh`` on the RTL and on a copy with one reset removed.

2 Tile mutant survivors
=======================

The tile's draw left five survivors in function run 1. The following
table gives the outcome of each. The changes are quoted from the
command's notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 48

   * - no.
     - change
     - outcome
     - test or reason
   * - 12
     - ``~shifted[22]`` stuck at 0 in bit 4 of the clip constant of
       neuron 8 (``dms_tile_neuron.sv:54``)
     - equivalent
     - See 2.1. No input at any port shows it.
   * - 28
     - ``~shifted[22]`` inverted in the clip constant of neuron 8
     - caught
     - ``test=network``. A positive clip gives 0 instead of 0x7FFF and a
       negative one -1 instead of -2^15, so the band becomes the residual
       instead of 4095 or 0.
   * - 20
     - ``in_layer[1]`` stuck at 1 in ``in_layer == 2'd2``, so the means
       also move to the hold register at the last step of a layer-0 slot
     - not visible at the top
     - See 2.2. Caught by the tile testbench.
   * - 93
     - ``level_valid`` stuck at 1 in the result gate enable
     - not visible at the top
     - See 2.3. Caught by the tile testbench.
   * - 109
     - the tile's registered reset ``reset_n`` stuck at 1
     - not visible at the top
     - See 2.4. Caught by the tile testbench.

Function run 1 described 20 as the hold being enabled in layer 3 as well.
That fault was built in a copy of the RTL (``in_layer[1]`` in place of the
comparison) and is caught by eight of the nine runs, ``test=regs`` being
the exception, so it was never the survivor.

The new case has two 64 x 8 frames with full-scale weights (127 or -128)
and a residual gain of 7. The first has shifts 2, 1 and 0, which take
layer sums past 16 bits after the shift in both directions while the
residual stays inside the band range. The second has shifts 9, 9 and 12
and a ramp scene, so every band lies near its residual and groups 32
columns apart differ in their means. It also runs the front end at unit
gain with no shift. Two model tests hold the case to these properties and
fail on the ``small`` and ``b2b`` cases. A copy of the RTL with the clip
constant's low bits tied to 0 fails only ``test=network`` (512 errors).

2.1 Mutant 12
-------------

The clip constant is used only when the shifted sum lies outside
-2^15 to 2^15 - 1. On the positive side it becomes 0x7FEF instead of
0x7FFF. The next stage adds ``scaled[15:1]`` (16,375 instead of 16,383),
the residual (0 to 7,140) and ``scaled[0]`` (1 in both). Both totals lie
between 16,376 and 23,524, so the sign bit is clear and bits 14 to 12 are
not all zero, and both saturate to 255 in layers 1 and 2 and to 4095 in
layer 3. On the negative side bit 4 is already 0. The mutant therefore
changes no output of the tile, and no test can catch it. The command's
proof did not finish within its time.

2.2 Mutant 20
-------------

The hold register differs only after a valid slot with ``ctl_layer`` = 0
and ``ctl_last`` high. The sequencer's slot layer is 1, 2 or 3 in every
slot (``dms_seq.sv``, the slot decode), so no input at the ports of
``gorai_dms`` leads to such a slot. At the tile's ports the
specification (section 3.4) requires that a layer-0 slot changes no
output. The tile testbench issues such slots between layers, and the
mutant then moves the next group's means into the hold register before
layer 3 takes its residual.

2.3 Mutant 93
-------------

``level_layer`` stays 3 from six edges after the first layer-3 slot until
a later slot of another layer passes, so the mutant loads ``res_data``
with the layer-1 outputs of the next group from that edge until the
layer 3 completes. This breaks the rule of section 3.4 that ``res_data``
changes exactly six edges after the last layer-3 slot. At the top the
collector reads ``res_data`` only between a capture and the last beat of
its group, and the sequencer starts a layer 3 (slot 16) only with
``collect_free`` high and no capture in flight. Nothing at the top reads
``res_data`` while it is wrong. The tile testbench checks ``res_data``
in every cycle.

2.4 Mutant 109
--------------

Without the registered reset, a slot sampled with ``rst_n`` low is taken
and the slots in flight at a reset finish. At the top, ``ctl_valid``
comes from a register that the same reset clears, so the only such slot
is the one that it holds at the first edge of a core reset. Its results
reach ``hidden1``, ``hidden2``, the mean registers or ``res_data`` during
the reset, and each of these is written again by the next frame before it
is read: the first period has no layer-3 slots, the hold register is
loaded at the end of each layer 2, and the collector captures only after
a layer 3 issued after the reset. The tile testbench lowers ``rst_n`` on
the edge that samples a last layer-3 step and then checks that
``res_data`` keeps its value, as section 3.4 states.

2.5 Tile testbench
------------------

``tb/tb_dms_tile.sv`` drives ``dms_tile`` in the sequencer's period order
with a reference network of its own, random empty slots, junk on every
input that an empty slot does not read, layer-0 slots between layers, a
frame with sums past the clip, and a core reset on a last layer-3 step.
It runs in 0.02 s. It is not listed as an extra bench of the tile's
sign-off configuration, so the command's draw still reports 12, 20, 93
and 109. Built by hand against the command's mutated tile
(``mutants/mutated.v`` of the final tile run, with
``+signoff_mutant=N``), it fails on 49 of the 50 drawn mutants (20, 93
and 109 with 495, 973 and 98 errors), and passes on 12 and with no
mutant.

3 Coverage
==========

The following table gives the coverage figures from ``report.json``
before (f703892) and after (the final runs).

==========  ========  ==========  ========  ==========
level       lines     branches    lines     branches
            before    before      after     after
==========  ========  ==========  ========  ==========
dms_tile    100 %     96.97 %     100 %     100 %
gorai_dms   99.56 %   98.95 %     100 %     100 %
==========  ========  ==========  ========  ==========

The branches missed before were the clip arm of the shift stage
(``dms_tile_neuron.sv:54``) and the front end's path for S = 0
(``dms_front.sv:523`` and ``:564``). ``ci-function`` now runs coverage at
both levels.

4 Four-state simulation
=======================

``make xprop`` runs ``scripts/xprop_sim.sh``, which compiles the top's
files from ``designs/gorai_dms.json`` with the clock-gate and SRAM models
of ``tb/models`` and ``tb/tb_xprop.sv`` in Icarus 13 and runs it with
``vvp``. Every register and memory starts unknown. Both reset pins are
low from time zero for exactly 40 ns, the specification's minimum, with
both clocks running. From the rise of the pins the bench samples the
outputs in every cycle of their clock through 400 idle cycles, an ID
read, a weight load (three staged quarters and 1,024 commits at a 1 ns
``cfg_clk``), four settings writes at 10 ns, a 64 x 8 frame with gaps,
back-pressure and pass-through traffic, and 400 idle cycles more.

The following outputs must be known in every cycle: ``mos_ready``,
``band_valid``, ``pt_out_valid``, ``cfg_ack`` and ``scan_out``. Three data
buses are checked only with their valid, because the interface defines
them only then and their registers have no reset: ``band_data``,
``band_row`` and ``band_col`` carry a pixel only with ``band_valid``
(a transfer needs ``band_valid`` and ``band_ready``), ``pt_out_data`` is
the data of a beat only with ``pt_out_valid``, and ``cfg_rdata`` is valid
with ``cfg_ack`` for a read and holds until the next read completes, so
it is unknown until the first read.

::

    xprop: resets released at 40000, core cycle 42
    xprop: 487 idle cycles checked, ID 0x474d0100
    xprop: weights and settings written by core cycle 20718
    xprop: 23283 core and 19059 cfg samples, 512 band beats, 1096 pass-through beats, 0 errors
    xprop: PASS

The run takes 17 s of simulation. To see it fail, the reset of
``pending`` in ``dms_collect`` was removed in a copy of the RTL under
``build/``. ``band_valid`` is unknown from core cycle 45, three cycles
after the pins rise, and the script exits 1:

::

    XPROP FAIL: band_valid is x (core cycle 45, 42807)
    xprop: 41075 core and 20742 cfg samples, 0 band beats, 10029 pass-through beats, 41074 errors
    xprop: FAIL: unknown outputs, see build/bench/xprop_bad/out/sim.log

On its first try with that copy the frame loop waited for ``mos_ready``
for ever and the script's 600 s time-out ended it as a failure. The frame
now has its own limit of 20,000 cycles.

5 Figures
=========

The following table compares the function figures before and after the
new run. The local wall times are the sums over the runs of one Verilator
build with the sign-off flags and no coverage, measured one after the
other on the same loaded machine. The bench check times are the
command's, from the runs before and after the new run.

================================  ==============  ==============
figure                            before          after
================================  ==============  ==============
bench runs                        8               9
run wall time, local              11.5 s          11.9 s
bench check, tile                 76 s            77 s
bench check, top                  not run         110 s
tile mutants, all draw            27 of 30        28 of 30
tile mutants, control draw        18 of 20        18 of 20
top mutants, all draw             not run         27 of 30
top mutants, control draw         not run         19 of 20
four-state run                    none            pass, 17 s
cycles per pixel                  3.9949          3.9949
================================  ==============  ==============

The top's survivors are 4, 6, 15 and 91, the four of function run 1, with
the reasons given there.

6 Open points
=============

* The tile testbench does not count in sign-off until the tile's
  configuration lists it as an extra bench.
* Section 3.4 says that the tile changes no output for a valid layer-0
  slot. That holds between layers only. A bench variant with a layer-0
  slot inside a layer 3 (``ctl_first`` low) failed with 180 errors,
  because the slot's products are added to the lane accumulators. The
  sequencer never issues such a slot.
* Section 3.4 does not state how far apart two layers of one group must
  be. A layer reads the hidden outputs of the layer before only from six
  edges after that layer's last slot. The sequencer keeps the layer-3
  slots of a frame's first period and the layer-1 slots of the flush
  period as empty slots, which covers this, and the tile testbench does
  the same. Without them the first and last groups of every frame failed.
* The four-state run applies both resets together at power-up. Each
  reset alone and resets in mid-traffic are left to the bench's runs.
* Icarus warns that some ``always_comb`` blocks with constant part selects
  are sensitive to the whole vector. This adds evaluations and changes no
  value.
* The CI entry point checks for ``signoff``, ``yosys``, ``openroad`` and
  ``verilator`` but not ``iverilog``. Without it ``make xprop`` fails.
* ``pytest`` is not installed on this machine. The model tests were run
  from a virtual environment under ``build/`` (33 passed).
