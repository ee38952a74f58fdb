.. ======================================================================
.. function_03_front_gain.rst    High gain bits of the front end
.. ======================================================================

==================================================
Function run 3: high gain bits of the front end
==================================================

1 Runs
======

The RTL is that of 2fc4330 and was not changed. The model gained one
case (``gain``), the bench one run (``+test=gain +seed=9``), the model
tests one test, and the repository a fault check
(``scripts/fault_bench.sh``, ``make ci-faults``) with two cases in
``tests/cases/faults/``. The following were run on 2026-12-28, each with
its own output folder:

* ``signoff run signoff/gorai_dms.toml --only lock,design,bench`` before
  and after the new run,
* ``signoff run signoff/gorai_dms.toml --only
  lock,design,bench,coverage,mutants`` after it (signoff 1.6d),
* ``python3 -m pytest -q tests`` (34 tests pass),
* ``scripts/fault_bench.sh`` with the earlier nine runs in place of the
  cases' run (``FAULT_RUNS``), with the new run, and on a case whose edit
  matches nothing.

The layouts, gate-level runs and sign-off of the built levels were not
run again: this build folder holds no layout, and the RTL is unchanged.
The new run enters gate simulation on the synthesized and final netlists
at the next ``make signoff``.

2 The faults
============

Line 505 of ``rtl/dms_front.sv`` adds the partial products of gain bits
4 to 7, ``term[b]`` being the black-level-corrected sample d where bit b
of G is set and 0 elsewhere:

::

    partial_high[s] <= ((term[4] + (term[5] << 1)) + ((term[6] << 2) + (term[7] << 3)));

With ``(term[7] >> 3)`` in place of ``(term[7] << 3)``, gain bit 7 adds
2 (d >> 3) in place of 128 d to the product. The same reading of the line
gives a second fault of the same kind on bit 6, ``(term[6] >> 2)``,
which adds 4 (d >> 2) in place of 64 d.

Every earlier case streams its frames with G from 1 to 35 (``peak``,
``sensor`` and ``idle`` 16, ``edges`` 20 and 24, ``b2b`` 24, 12, 30 and
1, ``network`` 16 and 1, ``small`` 35, drawn from 8 to 39), so bits 6 and 7 of G are never set, ``term[6]``
and ``term[7]`` are always 0, and either fault changes no output. The
``regs`` case writes G = 0x5A but streams no frame. With the model's
conversion changed in the same two ways (a one-off Python run of
``model/dms_model.py`` with ``convert_sample`` replaced), no band beat
of the eight earlier cases changes.

3 The new case and run
======================

``case_gain`` in ``model/gen_cases.py`` streams three 64 x 8 textured
frames with random weights, the next frame's settings written after each
``mos_sof`` as in ``b2b``:

=====  =====  ===  ===================================
frame  G      B    S
=====  =====  ===  ===================================
1      0x80   0    11, bit 7 alone
2      0x40   40   10, bit 6 alone
3      0xFF   100  12, every bit
=====  =====  ===  ===================================

Each shift keeps the converted sample near d / 16, as in the ``sensor``
case, so the samples stay inside (0, 255) and no band saturates (0 of
24,576). In the model run of section 2 each fault changes 1,024 of the
case's 1,536 band beats: those of frames 1 and 3 for bit 7, of frames 2
and 3 for bit 6.

The bench runs it as ``test=gain``: full-rate input, random
``band_ready``, random pass-through traffic, band beats and ``STATUS``
compared with the model's files. The model test
``test_gain_case_reaches_the_high_gain_bits`` fails unless some frame
sets bit 7 and some frame bit 6 with at least 90% of its converted
samples inside (0, 255). It was seen to fail on a copy of the model and
tests in which frames 1 and 3 use G = 0x10 and 0x3F.

4 Fault check
=============

``scripts/fault_bench.sh`` builds the top's bench with Verilator (C++ at
-O0, which builds in about 30 s against about 2 min 15 s at -O1) with the
macro models of ``tb/models``, once on ``rtl/`` and once for each case of
``tests/cases/faults/`` on a copy with the case's ``sed`` edit. Every
run that the cases name must end in BENCH PASS on ``rtl/``, and on each
copy one of its case's runs must not (a BENCH FAIL, an error, a crash or
a 120 s time-out). A case whose edit changes nothing fails. ``make
ci-faults`` runs it in ``make ci``.

========================================  ====================================
input                                     result
========================================  ====================================
both cases, the earlier nine runs         on ``rtl/`` each run passes; with
(``FAULT_RUNS``)                          either fault all nine pass; FAIL,
                                          "no named run catches it", rc 1,
                                          10 min 26 s
both cases, ``+test=gain +seed=9``        passes on ``rtl/``; each fault
                                          caught, PASS, rc 0, 2 min 41 s
a case whose pattern matches nothing      FAIL, "the case changes nothing",
                                          rc 1
========================================  ====================================

The first mismatches of the two faults::

    faults: front_gain_bit7: +test=gain +seed=9 fails: BENCH FAIL gain: beat 0:
        got row 0 col 0, expected row 0 col 0; band0 0x010/0x36e ...
    faults: front_gain_bit6: +test=gain +seed=9 fails: BENCH FAIL gain: beat 512:
        got row 0 col 0, expected row 0 col 0; band0 0x03b/0x342 ...

5 Figures
=========

The following figures are from the sign-off runs of section 1.

================================  ==============  ==============
figure                            before          after
================================  ==============  ==============
bench runs                        9               10
bench check, top                  76 s            60 s and 76 s
runs, sum (command's note)        71 s            76 s and 67 s
gain run alone, local -O1 build   none            3.6 s
line and branch coverage, top     not run         100 %, 100 %
top mutants, all draw             not run         27 of 30
top mutants, control draw         not run         19 of 20
cycles per pixel                  3.9949          3.9949
================================  ==============  ==============

The survivors of the top's draw are 4, 6, 15 and 91, those of function
runs 1 and 2. The draw holds neither fault of section 2.

6 Open points
=============

* The runs take more than the 40 s together that the command asks for
  (its note: 67 to 76 s on this machine), as they did before the new run
  (71 s).
* The tile's configuration runs the same bench without ``test=gain``;
  the tile holds no front end.
* Gate simulation of the new run on the netlists was not run (section 1).
