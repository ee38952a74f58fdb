# Gorai-DMS

Gorai-DMS is a 16-band snapshot-mosaic demosaicer for a multispectral
camera SoC. It takes the raw 4x4 filter-mosaic stream of the sensor
receiver and computes each 16-band pixel with a three-layer INT8 network
on its 5x5 window and seven guidance values, one pixel every 4 cycles at
1.056 GHz in ASAP7. Eight hardened copies of one CNN tile (`dms_tile`)
stand in a top (`gorai_dms`) that holds ten SRAMs, the front end, the
window builder, the phase sequencer, the output collector, the register
port and a two-cycle pass-through of the ISP's 256-bit bus.

<img src="doc/images/dms_tile_routed.png" width="120" alt="routed dms_tile">
<img src="doc/images/gorai_dms_routed.png" width="400" alt="routed gorai_dms">

The pictures show M1 to M7 of the routed tile (tile run 6, built again
in top run 19) and of the routed top (top run 21 after its ECO and
threshold swaps: hub logic and SRAM pair columns in the west, two rows of four tiles, the collector
comb in the east column), drawn from
their GDS by `make pictures`. `doc/images/dms_tile_ir_VDD.png` and
`_VSS.png` map the tile's static drop per rail (tile run 6), and
`doc/images/gorai_dms_ir_VDD.png` and `_VSS.png` the top's (top run 21,
the same database);
`doc/images/gorai_dms_placed.png` is top run 21 at global route (hub
logic over the west column in blue, the stage-1 strip in red, the
collector comb in green, repeater strips in violet) and
`doc/images/gorai_dms_congestion_M6.png` its M6 use at global route
(darker is fuller), both drawn by `flow/gorai_dms/pictures.py`.

The specification is `doc/specification.rst`, the ports, registers and
port timing are in `doc/interface.rst`, and the review of the plan is in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## RTL freeze

The RTL is frozen at commit 0e40247. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
One change has followed: commit 2fc4330 holds only bits 8:3 of the front
end's `line_last_column`, whose low bits synthesis kept constant, so that
the sign-off's rtl check can pair the front end's registers (top run 8).

## Status

The design is not signed off. Each figure below names the run that made
it; the runs are recorded in `runs/` (`runs/index.rst` is the table).

The constraints since commit 79fcacd leave `scan_en` free in the shift
mode at both levels, so that its 40% input budget applies at the shift
clock and every SE pin, clock-gate test enable and tile `scan_en` pin is
timed; the functional mode holds it at 0.

- Tile: SIGNOFF PASS dms_tile, 26 checks (tile run 7,
  `runs/tile_07_scan_enable.rst`), with those constraints. Functional
  setup +7.8 ps at SS and hold +6.5 ps at FF; in shift, `scan_en` hold
  +18.1 ps at FF (SE pins; test enables +161.2 ps) and setup +4.43 ns
  at SS.
- Top: top run 21 (`runs/top_21_scan_enable.rst`) is built with those
  constraints through its ECO, which also mended the hold misses from
  `scan_en` (52 SE pins listed under 20 ps), and its threshold swaps,
  which since commit cd14924 also take paths under 10 ps of setup one
  flavour faster. Its sign-off (`signoff run signoff/gorai_dms.toml
  --record`, signoff 1.6d): SIGNOFF OPEN gorai_dms, 28 checks passed,
  not signed off. Slack passes all 36 items, setup +8.5 ps at SS and
  hold +5.5 ps at FF, hold in both modes at every corner with `scan_en` timed into every SE pin,
  clock-gate test enable and tile `scan_en` pin (from `scan_en` alone,
  `scripts/scan_enable_report.tcl` on sign-off's parasitics: SE pins
  +42.0 ps, test enables +176.7 ps, tile pins +443.9 ps at FF, setup
  +3,082.8 ps at SS); routing, lvs shorts,
  ir (VDD 1.53%, VSS 1.67%), power, crossings, electrical and clocks
  pass, and lvs stays open on its `wells` item alone, which the command
  cannot judge on a top with hardened blocks (see Tools).
- Misses of the project's own targets, each a row of `signoff/pending`:
  tile utilization 61.5% against 58% (checks run 13), the top's west
  stage-1 strip 57.9% against 54% on top run 21 (hub 51.1%, collector
  47.6%), and flat setup -12.1 ps at SS on the input port `mos_valid`
  (checks run 13; the top on its views +9.0 ps).
- The top floorplan check passes every item on the final of top run 21
  (utilization over the fences and strips 48.0% against 54% +- 6).

The reroute stage (`flow/gorai_dms/repair_route.tcl`, `make top-repair`,
commit 92b2ff6) routes the nets of the ECO router's last violations
again. It is outside the default chain: the final stage takes it only
with `TOP_FINAL_SOURCE=5_4_repair`, since the ECO's router runs until no
violation is left (top runs 19, 20 and 21). Its one run, on top run 17,
stopped unfinished.

The following table gives the targets against the measured figures.

| target | limit | measured | run |
|---|---|---|---|
| cycles per pixel, peak workload | at most 4.0 | 3.9949 | function runs 1 and 2 |
| longest `mos_ready` stall, workload | 3,072 cycles | 2,926 cycles | function run 1 |
| line and branch coverage | 90% | 100% and 100% at both levels | function run 2; top again in function run 3 |
| mutants caught | 26 of 30, 14 of 20 | tile 29 and 20 (with its own bench), top 27 and 19 | tile run 5, function runs 2 and 3 |
| four-state run, control outputs known after reset | no X | pass | function run 2 |
| tile cells | plan 26,500 | 38,088 synthesized, 40,245 routed | tile runs 4 and 5 |
| top own cells (first synthesis) | plan 17,000 | 25,861 | top run 2 |
| tile utilization | 58% | 58.0% placed; 61.5% routed, with the clock tree, repair and output buffers (miss) | checks runs 1 and 12 |
| top fenced-region utilization | 54% | hub 51.1%, stage-1 strip 57.9% (miss; the ECO's hold cells of paths from input ports stand in it), collector comb 47.6%, on the final of top run 21. The floorplan keeps the fences below the target, so that the final top stays near it | checks run 13 |
| top outline | about 1.3:1 | 384.9 x 286.7 um, 1.34:1 | top run 8 |
| channels between tiles | 12 um at most | 4.3 um, spine 10.2 um (final top) | top run 7 |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks; setup +7.8 ps at SS, hold +6.5 ps at FF | tile run 7 |
| `scan_en` in shift mode, at the shift clock | setup and hold met at both levels | tile: hold +18.1 ps at FF (SE pins; test enables +161.2 ps), setup +4,428 ps at SS (sign-off SPEF). Top after its ECO and threshold swaps, sign-off: shift hold +16.0 ps at SS, +10.8 ps at TT and +5.5 ps at FF, setup +3,079.9 ps at SS, with `scan_en` timed into every SE pin, test enable and tile pin (the ECO listed 52 SE pins under 20 ps) | tile run 7, top run 21 |
| top floorplan check (`scripts/check_floorplan_top.tcl`) | every item passes | final of top run 21 after its ECO and threshold swaps: every item passes, utilization over fences and strips 48.0% against 54% +- 6; floorplan stage: pass (CI trial on 79fcacd) | checks run 13 |
| top setup, placed, SS | about -47 ps or better | +83.1 ps | top run 21 |
| top setup and hold after the clock tree | 0 | -58.0 ps at SS after repair, hold +6.5 ps at SS and +1.2 ps at FF (placement estimates) | top run 21 |
| top setup and hold at global route | 0 | +9.6 ps at SS, hold +6.6 ps at SS and -0.8 ps at FF | top run 21 |
| top setup and hold, routed (sign-off) | 0 | top run 21 after its ECO and threshold swaps: setup +8.5 ps at SS (func), hold +5.5 ps at FF, met at every corner in both modes with `scan_en` timed | top run 21 |
| top router violations | 0 | top run 21: 36 after the route stage's 5 passes (5 h 34 min), 0 after its ECO's 7 (10,921, 2,255, 2,114, 103, 5, 5, 0; 5 h 48 min); sign-off: 0 routing violations, 0 DRC markers, 0 LVS shorts and opens | top run 21 |
| top clock insertion and skew, core_clk, SS | balanced against the tiles | 846.9 to 1,186.4 ps at the registers, port skew 32.0 ps in sign-off (limit 47.3), clock slew 37.1 ps at TT, on top run 21 after its ECO and threshold swaps | checks run 13, top run 21 |
| SLVT share | 35% at most | tile 0.1%; final top 16.5% of its own cells, 1.8% of all | checks run 13 |
| scan chains | 1,500 flip-flops at most | tile 1,426 and 1,427, top 1,432, 1,432, 1,432, 1,433 and 86; all 21 shift intact on the final top | checks run 3 |
| busiest M6 cut over the tiles | under 100% | 97% north, 95% south at x = 310.6 um; M6 over the tiles 75% used, with an overflow of 1,257 (`reports/5_1_grt_congestion.rpt`) | top run 21, global route |
| static IR drop | tile 0.4%, top 2.0%, sum 2.4% | top 1.53% (VDD) and 1.67% (VSS), sums with the tile's 1.65% and 1.79%, on top run 21 after its ECO and threshold swaps; tile 0.125% and 0.125% | checks run 13, top run 21, tile run 6 |
| power, peak workload | none given | 156.77 mW | top run 21 after its ECO and threshold swaps |
| flat timing across both levels | 0 | setup -12.1 ps at SS flat (miss: the input port mos_valid into u_front/descriptor_write; the top on its views +9.0 ps), hold +5.5 ps at FF, met at both corners, on top run 21 after its ECO and threshold swaps | checks run 13 |

The utilization targets are read as the floorplan's density; the routed
figures include the clock tree and repair buffers and are higher. The top's
own logic is about 1.5 times the plan's estimate and the tile's 1.4 times;
the specification's size section takes the synthesized figures.

## Tools

| tool | use |
|---|---|
| `signoff` (installed at /opt/signoff) | the project's sign-off: every check of function, logic, timing, layout and decks; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis of both levels; its `def2stream.py` streams the GDS |
| OpenROAD, Yosys with read_slang, KLayout | the project's own flow stages, views and GDS |
| Verilator 5, Icarus Verilog 13 | bench and scan-shift simulation; the four-state run |
| OpenSTA (`sta`) | flat timing across the hierarchy |
| Python 3 with pytest, ImageMagick | reference model and cases; scaling the pictures |

The `signoff` command cannot judge one item of the top's lvs check. Its
`wells` item reports every n-well inside the eight hardened tiles as
untapped (2,032 = 8 x 254), because it does not look at a block's taps.
The tile's own run passes `wells` on the same GDS, and the project's
`make check-tile-wells` stands in for the item: it fails unless every
reported n-well is one of the tiles' own. The item stays open in
`signoff/pending` with a reason that starts with 'tool:'.

## Build and test

    bash .ci/run                 # installs what it uses, then: make ci
    make tile-views              # tile to GDS and its views
    make top-gds top-views       # top to GDS and its views (needs the tile's views)
    make -k signoff              # both levels, sign-off and the own checks
    make pictures                # routed layouts and IR maps into doc/images

`make ci` runs the model tests, the tile through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing or
an unconnected supply), `signoff run --early` on the placed tile and on
the synthesized top, the tile's floorplan and scan-target check, the
top's floorplan (`make ci-top-floorplan`: built on the placed tile's views,
it fails on an illegal or misoriented macro, an unconnected supply, a pin
off its edge, a missing keep-out or fence, a fence fill outside 42% +- 6 or
a signal above M7), `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the fault check and the four-state run, three targets
side by side. The fault check (`make ci-faults`,
`scripts/fault_bench.sh`) builds the top's bench on the RTL and on a
copy with each one-line fault of `tests/cases/faults/`, and fails unless
the runs that a case names pass on the RTL and one of them fails on the
fault; its cases are the front end's gain bits 6 and 7, which only
`test=gain` reaches (function run 3). The
top's chains and placed fill are judged on the final top by `make
check-top-floorplan` in `make signoff`. `make ci-top-floorplan-fails`
edits the floorplan three ways (SRAMs turned to R180, tile 5 moved onto
tile 4, the mosaic pins on the north edge), and the check failed on each
with the item named in its case (`tests/cases/top_floorplan/`). `.ci/run`
on a clean clone of commit a62d8d1 with an empty HOME and a bare
environment passed, its `make -j3 ci` in 1,055 s (earlier: `make -j3 ci`
on f428728, 969 s, without the fault check). Synthesis runs ORFS's make
without the caller's make flags, since an inherited `-j` ran its Yosys
step twice side by side (commit f428728).

`make signoff` has been run once from a clean checkout (top run 13): a
clone of commit 6c55f34 with an empty build folder, built in two
sittings on the same clone and build folder, redoing no stage whose
inputs were unchanged; about 5.5 hours of machine time, and the own
checks 19 minutes. A failed sign-off run leaves NAME.failed in
build/signoff, the own checks still run, and `make signoff` fails at the
end. The own checks (`flow/checks.mk`: `check-scan-shift`,
`check-flat-timing`, `check-targets`, `check-tile-wells`,
`check-top-floorplan`; `make xprop`; `make clock-report`) are recorded
in `runs/checks_*.rst`.
