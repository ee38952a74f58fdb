.. ======================================================================
.. function_01_bench_and_mutants.rst    Bench speed, coverage and mutants
.. ======================================================================

==========================================
Function run 1: bench, coverage, mutants
==========================================

``signoff run signoff/gorai_dms.toml --only lock,design,bench,coverage,mutants``
on the RTL of this session, eight bench runs.

The first runs of the bench on the whole RTL passed every run, but took
151 s together against the 40 s that gate simulation and mutants need.
Three causes were found, each by timing one run in Verilator:

* every run loaded 4,096 weight words through the register port at a
  10 ns ``cfg_clk``; the bench now loads them at 1 ns, merges runs so that
  one load serves several checks (11 runs became 8), and keeps every
  register-port check at 10 ns,
* the tile's requantization shift was a continuous assignment feeding a
  gated register, which Verilator evaluated at every change of the shift
  select (a run went from 1.6 s to 5.4 s); it now sits inside the clocked
  block,
* each of the 32 lanes had its own clock gate per stage, 96 gated clocks a
  tile, each a separate trigger in Verilator (``eval_act`` and
  ``eval_triggers`` took 52% of the time in ``perf``); the lanes of a
  stage now share one gate.

========================  ==========  ==========
figure                    before      after
========================  ==========  ==========
runs, sum of wall time    151 s       13 s (local), 86 s (sign-off build)
coverage                  not run     pass (lines, branches)
mutants                   not run     pass, 595 s
cycles per pixel          3.9949      3.9949
========================  ==========  ==========

Six mutants survived the first draw. Tests were added for two of them
(a ``mos_sof`` on the last beat of a line, and weight accesses during a
frame bounded to one empty slot each). Four stand, with these reasons:

* 4, bit 22 of a lane accumulator stuck at 0: no sum reaches 2^20 with
  the number formats of the specification, so no input shows it,
* 6, a register-port weight write also loading the weight register: the
  load falls in the access's own empty slot, which the tiles ignore,
* 15, the reset of the request synchronizer's second stage: a request held
  through a cfg reset is then acknowledged one core cycle earlier, within
  every bound the interface states,
* 91, the window stream advancing in layer-2 and layer-3 slots: the tiles
  do not read ``win_data`` in those slots.

The tile's own draw (``signoff run signoff/dms_tile.toml --only
lock,design,bench,mutants`` in the CI trial) passes its bars with five
survivors, which have no test yet and stand as open work:

* 12 and 28, the clip constant of the shift stage (``~shifted[22]``): no
  case drives a layer sum beyond 16 bits after its shift, which needs a
  small shift with full-scale weights,
* 20, the residual hold enabled in layer 3 as well as layer 2: the
  noise-like cases give neighbouring groups nearly equal means, and no
  case was found that tells the two apart; a case with a strong vertical
  gradient and the residual gain at 7 is the next test to write,
* 93, the result register loading on every cycle after layer 3: it
  reloads the same value,
* 109, the tile's registered reset stuck inactive: the sequencer issues
  no slot during a core reset, so the tile's pipelines drain without it.

CI trial on a clean clone (``bash .ci/run`` with an empty HOME, in three
parts, because the first two stopped on faults of the CI targets that
were then fixed): the last part, from the floorplan check to the end,
took 573 s, and the whole run about 35 minutes under ``nice`` beside other
runs. It ended with exit 0.
