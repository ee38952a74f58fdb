# Gorai-DMS

Gorai-DMS is a 16-band snapshot-mosaic demosaicer for a multispectral
camera SoC. It takes the raw 4x4 filter-mosaic stream of the sensor
receiver and computes each 16-band pixel with a three-layer INT8 network
on its 5x5 window and seven guidance values, one pixel every 4 cycles at
1.056 GHz in ASAP7. Eight hardened copies of one CNN tile (`dms_tile`)
stand in a top (`gorai_dms`) that holds ten SRAMs, the front end, the
window builder, the phase sequencer, the output collector, the register
port and a two-cycle pass-through of the ISP's 256-bit bus.

The specification is in `doc/specification.rst`, the ports and registers
in `doc/interface.rst`, and the review of the plan in
`doc/design_review.rst`.

## Status

The design is not signed off. See the table of targets below and
`signoff/pending`.

## Tools

| tool | use |
|---|---|
| `signoff` (installed at /opt/signoff) | the project's sign-off: every check of function, logic, timing, layout and decks |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis of both levels |
| OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout | the project's own flow stages, simulation and pictures |
| Python 3 with pytest | reference model, case generator and model tests |

## Test

    bash .ci/run            # installs what it uses, then: make ci

`make ci` runs the model tests, `signoff run --only lock,design,bench,mutants`
at both levels, the tile flow through global placement, `signoff run
--early` on both levels and the floorplan check.
