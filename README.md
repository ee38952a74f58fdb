# Gorai-DMS

Gorai-DMS is a 16-band snapshot-mosaic demosaicer for a multispectral
camera SoC. It takes the raw 4x4 filter-mosaic stream of the sensor
receiver and computes each 16-band pixel with a three-layer INT8 network
on its 5x5 window and seven guidance values, one pixel every 4 cycles at
1.056 GHz in ASAP7. Eight hardened copies of one CNN tile (`dms_tile`)
stand in a top (`gorai_dms`) that holds ten SRAMs, the front end, the
window builder, the phase sequencer, the output collector, the register
port and a two-cycle pass-through of the ISP's 256-bit bus.

<img src="doc/images/dms_tile_placed.png" width="160" alt="placed dms_tile">

<img src="doc/images/gorai_dms_placed.png" width="300" alt="placed gorai_dms">

The pictures show the placed tile of tile run 4 (inputs on the north
edge, results on the east edge) and the placed top of top run 3 (hub
logic and SRAM pair columns in the west, two rows of four tiles, the
collector column in the east; purple cells are repeaters in the
channels).

The specification is `doc/specification.rst`, the ports, registers and
port timing are in `doc/interface.rst`, and the review of the plan is in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## Status

The design is not signed off. Both levels are synthesized at full size.
The tile is placed and meets setup at the SS corner. The top is placed on
its floorplan and misses setup on seven endpoints (TNS -0.80 ns); the five
worst, the ones reported, are scan-input ports wired straight to far
tiles, up to 225.5 ps short.
Its placement check fails on two cells, and the global route of top run 1
overflowed on M6 over the tiles. No
clock tree, routing, GDS or whole sign-off run exists yet, so every
layout, timing and deck check of `signoff` is open and listed in
`signoff/pending`.

The following table gives the targets against the measured figures.

| target | limit | measured | run |
|---|---|---|---|
| cycles per pixel, peak workload | at most 4.0 | 3.9949 | `signoff --only bench`, function run 1 |
| longest `mos_ready` stall, workload | 3 Tp - 2 Tin + 128 = 3,072 | 2,926 cycles | function run 1 |
| bench runs, RTL | all pass | 8 of 8 | function run 1 |
| line and branch coverage | 90% | pass | function run 1 |
| mutants caught | 26 of 30, 14 of 20 | pass at both levels; 4 top and 5 tile survivors listed | function run 1 |
| tile cells (first synthesis) | plan 26,500 | 38,088 | tile run 4 |
| top own cells (first synthesis) | plan 17,000 | 25,861 | top run 2 |
| tile utilization | 58% | 57.8% at the floorplan, 58% placed | tile run 4 |
| top fenced-region utilization | 54% | hub 53.7%, stage-1 strip 52.1%, collector 53.8% | top run 2 (floorplan) |
| top outline | about 1.3:1 | 369.8 x 286.7 um, 1.29:1 | top run 2 |
| channels between tiles | 12 um at most | 4.1 um, spine 10.2 um | top run 2 |
| tile setup WNS, placed, SS | about -47 ps or better | +34.6 ps, TNS 0 | tile run 4 |
| tile hold, placed, ideal clocks | 0 | -7.7 ps (SS), -9.7 ps (FF) | tile run 4 |
| top setup WNS, placed, SS | about -47 ps or better | -225.5 ps, TNS -0.80 ns on 7 endpoints; the 5 reported are scan-input ports | top run 3 |
| SLVT share | 35% at most | tile 0% | tile run 4 |
| scan chains | 1,500 flip-flops at most | tile 1,426 and 1,427; top 4 x 1,403 and 86 | tile run 4, top run 2 |
| busiest M6 cut over the tiles | under 100% | 115% (110 um rows) | top run 1 |
| static IR drop | 0.4% tile, 2.0% top | not run | |

Open items, with their figures, are in `signoff/pending`. The top's own
logic is about 1.5 times the plan's estimate, and the tile 1.4 times; the
specification's size section takes the synthesized figures.

## Tools

| tool | use |
|---|---|
| `signoff` (installed at /opt/signoff) | the project's sign-off: every check of function, logic, timing, layout and decks; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis of both levels |
| OpenROAD, Yosys with read_slang, Verilator 5 | the project's own flow stages and simulation |
| Python 3 with pytest | reference model, case generator and model tests |
| ImageMagick | scaling the layout picture |

## Build and test

    bash .ci/run                 # installs what it uses, then: make ci
    make tile-place tile-views   # tile to placement and its abstract
    make top-groute              # top to global route

`make ci` runs the model tests, the tile through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the
placed tile and on the synthesized top, the floorplan and scan-target
check, and `signoff run --only lock,design,bench,mutants` at both levels.
Stages are rebuilt when the content of their inputs changes.

A trial of `.ci/run` on a clean clone passed and took about 35 minutes,
over the 20 minutes aimed at; the mutant runs of both levels take 8 of
them (`runs/function_01_bench_and_mutants.rst`). The top's floorplan
check (`make top-place-check`) needs the placed top and is not in CI.
