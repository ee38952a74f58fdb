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
in top run 19) and of the routed top (top run 20 after its ECO and
threshold swaps: hub logic and
SRAM pair columns in the west, two rows of four tiles, the collector
comb in the east column), drawn from
their GDS by `make pictures`. `doc/images/dms_tile_ir_VDD.png` and
`_VSS.png` map the tile's static drop per rail (tile run 6), and
`doc/images/gorai_dms_ir_VDD.png` and `_VSS.png` the top's (top run 20,
the same database; VSS is worst at the line buffers' SRAM 2 in the
south-west, VDD at the tile clock trunk);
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

The design is not signed off. Since commit 79fcacd the shift mode
leaves `scan_en` free at both levels, so that its 40% input budget
applies at the shift clock and every SE pin, clock-gate test enable and
tile `scan_en` pin is timed; the functional mode still holds it at 0.
The tile is routed to GDS and signed off with that change: its whole run
ends SIGNOFF PASS dms_tile (tile run 7, `runs/tile_07_scan_enable.rst`;
`scan_en` hold +18.1 ps at FF, setup +4.43 ns at SS in shift). The top
with that change (top run 21, `runs/top_21_scan_enable.rst`) is built
through global route; its route stage was stopped in its second pass,
so it has no routed database, ECO or sign-off. On its tree
stage 8 SE pins of the line buffers' read registers missed hold from
`scan_en` at FF (worst -13.6 ps, placement estimates), which the ECO now
lists with the other hold misses; the tiles' `scan_en` pins and the clock
gates' test enables have over 170 ps.

The last top to reach sign-off is top run 20 after its ECO and threshold
swaps (`runs/top_20_channel_pairs.rst`), with `scan_en` held at 1 in
shift mode. It passed every check of its whole run except one item, lvs
`wells`, which the command cannot judge on a top with hardened blocks
(see Tools) and which stays open on a 'tool:' row: its verdict was
SIGNOFF OPEN, not PASS. Three of the project's own targets were missed
on the same build (checks run 12): tile utilization 61.5% against 58%,
the top's west stage-1 strip 54.7% against 54%, and flat setup -10.0 ps
at SS on the input port `mos_valid` (the top on its views +11.8 ps).

Top run 13 is the first `make signoff` from a clean checkout: a clone
of commit 6c55f34 with an empty build folder, built in two sittings on
the same clone (`runs/top_13_clean_build.rst`). It carries the tile's
output buffers (tile run 6), the tree stage's leaf step and one more M5
pair at the hub's east edge. The tile's run in it ends SIGNOFF PASS. The
top's whole run passes 21 checks, IR included (VDD 1.682%, VSS 1.756%),
and fails routing (20 router violations after the ECO), DRC (7
markers), LVS shorts (5), setup (-16.5 ps at SS on the input mos_valid
into a clock gate enable; hold met at every corner), clocks (port skew
64.8 ps at SS against 47.3; clock slew 33.8 ps passes) and electrical
(slew on 36 pins at SS, 33 of them output-port drivers). Its `ir` and
`record` items fail only because the pending row for IR is no longer
needed and the recorded figures were top run 12's; both are renewed.
Every open item stands in `signoff/pending` with its figure.

Top runs 14 to 16 each carried fixes from the run before: the tree
stage balances the port registers on a global-route estimate and
buffers tree wires over 60 um; the ECO buffers input ports ahead of its
setup repair and upsizes output-port drivers; the register-port pins
stay clear of the hub-edge M5 pair; a double-spacing rule covers every
clock trunk net (`flow/gorai_dms/clock_rule.tcl`); the hub box takes the
west column's whole width and placement runs at a density of 0.50
(`runs/top_14_port_route_estimate.rst`, `runs/top_15_pin_exclusion.rst`,
`runs/top_16_hub_width_trunk_rule.rst`). On top run 16's ECO extraction
the trunk rule cut the hold work to 36 delay cells (556 in top run 15)
and the port registers' spread to 54.9 ps (72.9), at the cost of router
time (115 minutes against 47). The ECO's router in each of the three
stopped in its third pass with DRT-1231 on a pin that the ECO had not
touched, so none of them reached sign-off.

The cause was read on top runs 15 and 16's ECO databases: the route
stage's router had cut the failing pin's wire on a gcell line that
crosses the pin, where the wire left a worker's box, and the ECO's third
pass sets its worker boxes on that line again and takes the pin into a
box that holds none of its access points. The ECO now routes every net
with such a cut again (`flow/gorai_dms/pin_splits.tcl`: 8 and 15 nets on
those databases, both failing nets among them) and takes the route
stage's 5 router passes instead of 7. It also moves a late port-register
leaf buffer with no pad of its own one stage up the tree, as it moves a
late clock gate; tried on top run 16's data, the port registers' largest
distance from their mean went from 54.9 to 35.7 ps at SS (limit 47.3).

Top run 17 (`runs/top_17_strap_clear_pins.rst`) is top run 16's flow
with pins placed after the grid and kept clear of the edge M5 straps,
the trunk rule on every trunk net, and both ECO changes. Its route stage
took 129 minutes and left 143 violations. Its first ECO faulted while
writing its routes, because the trunk rule had no M1 entry; the ECO now
completes every rule on every routing layer before its router
(`flow/gorai_dms/rule_layers.tcl`). Run again, the ECO's router took
126 minutes and left 56 violations, 54 of them at the south ends of
weight banks 0 and 1. The sign-off of the ECO's database passes 23
checks, and every item under slack, clocks and electrical passes: setup
+11.6 ps and hold +4.4 ps at SS, hold +5.0 ps at FF, port skew 32.2 ps
at SS (limit 47.3), no pin over the slew limit, IR 1.703% (VDD) and
1.711% (VSS). Those three checks failed in that run only on their
pending rows, which are now removed. Open are routing (49 in sign-off's
count), DRC (7 markers) and LVS (15 shorts), all at the router's
violations, and the lvs wells item (a 'tool:' row). A scripted stage
reroutes the ECO's last violations on its database
(`flow/gorai_dms/repair_route.tcl`, `make top-repair`); on top run 17
it stopped in its second pass when the machine was replaced and has no
result. It is taken in only with `TOP_FINAL_SOURCE=5_4_repair`; since
top run 19 the ECO's own router runs until no violation is left.

Top run 18 (`runs/top_18_spine_mouth.rst`) lines the weight banks' gap
up with the spine, so that the spine's nets leave the hub on M2 to M4
instead of crossing bank 0 on M6, and keeps the tree builder's
clock-gate clusters within 40 um. It was judged at global route
(overflow 1,198 against 1,297; 5 setup misses on `pt_in_data` paths
through hold cells, -82.1 ps, whose cells found the west strip full).

Top run 19 (`runs/top_19_clean_rebuild.rst`) is top run 18 with the
west strip filled to 18%, built from an empty build folder after the
machine was replaced. The rebuilt tile signs off with every figure
equal to tile run 6's. At global route the top read -12.7 ps at SS (2
output ports in the functional mode), hold met, overflow 1,170. Its
route stage took 145 minutes and left 130 violations, none by the
weight banks' ends (top run 17: 50) and 115 in the collector column.
Its route-stage database was signed off without an ECO: 22 checks pass;
open are routing (124 in sign-off's count), DRC (9 markers) and LVS (22
shorts), all in the collector column, and the lvs wells 'tool:' row;
failed are slack (-13.7 ps at the port scan_out[15], hold -7.1 ps at
FF on 17 endpoints), clocks (port skew 83.9 ps at SS), electrical (68
pins over the slew limit, 52 unbuffered input ports), which are the
ECO's work, and ir: VSS drops 2.124% (VDD 1.970%) in the pin channel
between the weight banks' columns at the south end of their gap, where
the spine's repeaters stand and the rows reach the grid through two
via stacks and one M7 strap.

Top run 19's ECO then ran on the same build with its router allowed up
to 25 passes; it stopped after 10 with no violation left (2 h 50 min).
A threshold-swap stage after it (`flow/gorai_dms/vt_swap.tcl`) swaps
cells between flavours, which keeps every wire, and is now the final
stage's source: it took the drivers of 8 nets over 300 ps at SS to LVT.
The sign-off of that database passes routing (0 violations), DRC (0
markers), LVS shorts (0), setup (+1.8 ps at SS), clocks (port skew
36.0 ps against 47.3, clock slew 37.6 ps) and electrical (no pin over
the slew limit) for the first time together. Open are hold (-0.7 ps at
FF on the input port cfg_addr[1], one endpoint, whose path has no
slower cell to swap), IR (VSS 2.105% at the weight banks' pin channel;
VDD 1.957% passes) and the lvs wells 'tool:' row.

Top run 20 (`runs/top_20_channel_pairs.rst`) is top run 19 with an M5
pair at each side of the weight banks' pin channel, where the VSS peak
stood, and one site of padding on each side of the collector's cells.
At global route it read +9.6 ps at SS, hold met, overflow 1,241. Its
route stage left 36 violations (top run 19: 130). Its ECO gives paths
from input ports a hold margin of 20 ps (6 ps elsewhere), since top run
19's ECO router had taken 11 ps off the port net of cfg_addr[1]; the
ECO's router stopped after 7 passes with no violation left (3 h 28
min), and the threshold swaps changed one cell. Its sign-off passes 26
checks: setup +11.3 ps at SS, hold +5.6 ps at SS and FF, port skew
39.8 ps (limit 47.3), clock slew 34.5 ps, no pin over the slew limit,
routing 0, DRC 0 markers, LVS shorts and opens 0, IR 1.511% (VDD) and
1.669% (VSS, now at the line buffers' SRAM 2; the pin channel's peak is
gone), power 156.57 mW. The run failed only on the pending rows of
slack and ir, which had nothing left under them and were removed. A
second whole run of the same build with the renewed list ended SIGNOFF
OPEN gorai_dms: 29 checks passed (record included), and lvs is open on
its wells item alone.

The following table gives the targets against the measured figures.

| target | limit | measured | run |
|---|---|---|---|
| cycles per pixel, peak workload | at most 4.0 | 3.9949 | function run 1 and 2 |
| longest `mos_ready` stall, workload | 3,072 cycles | 2,926 cycles | function run 1 |
| line and branch coverage | 90% | 100% and 100% at both levels | function run 2 |
| mutants caught | 26 of 30, 14 of 20 | tile 29 and 20 (with its own bench), top 27 and 19 | tile run 5, function run 2 |
| four-state run, control outputs known after reset | no X | pass | function run 2 |
| tile cells | plan 26,500 | 38,088 synthesized, 40,245 routed | tile runs 4 and 5 |
| top own cells (first synthesis) | plan 17,000 | 25,861 | top run 2 |
| tile utilization | 58% | 58.0% placed, 61.2% routed; 61.5% with buffered outputs (again 61.5% on the rebuilt tile, checks runs 10 to 12) | checks run 1, tile run 5, checks runs 7, 10 and 12 |
| top fenced-region utilization | 54% | final of top run 20 after its ECO and threshold swaps: hub 51.1%, stage-1 strip 54.7% (miss; 39 of the ECO's hold cells stand in it), collector comb 47.6% (checks run 12); final of top run 19 after its ECO and threshold swaps: hub 51.0%, stage-1 strip 53.6%, collector comb 47.4% (checks run 11); final of top run 19's route stage, no ECO cells: hub 50.9%, stage-1 strip 53.6% (strip filled to 18%), collector comb 47.3% (checks run 10); final of top run 17 after its ECO: hub 50.9%, stage-1 strip 66.3%, collector comb 46.9% (checks run 9); floorplan: hub 53.7%, stage-1 strip 52.1%, collector comb 52.5%; final of top run 13: 62.5%, 83.1%, 52.3% (checks run 7). Top run 8 floorplan: hub 53.8%, strip 38.7%, comb 42.1%; top run 16 floorplan, with the hub over the west column's whole width: hub 44.5%, strip 24.2%, comb 38.6% (all three are kept below the target at the floorplan on purpose, so that the final top stays near it) | checks runs 12, 11, 10 and 9, top runs 4, 8 and 16, checks run 7 |
| top outline | about 1.3:1 | 369.8 x 286.7 um, 1.29:1; 384.9 x 286.7 um, 1.34:1 with the wider collector column | top runs 2 and 8 |
| channels between tiles | 12 um at most | 4.3 um, spine 10.2 um (final top) | top run 7 |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks; setup +8.5 ps at SS, hold +7.2 ps at FF; again PASS with the new IR sources. With buffered outputs: PASS, 26 checks, setup +7.8 ps, hold +6.5 ps; again PASS with `scan_en` timed in shift mode, the same figures | tile run 5, top run 8, tile runs 6 and 7 |
| `scan_en` in shift mode, at the shift clock | setup and hold met at both levels | tile: hold +18.1 ps at FF (SE pins; test enables +161.2 ps), setup +4,428 ps at SS (tile run 7, sign-off SPEF). Top: not yet signed off; on top run 21's tree stage, placement estimates: hold -13.6 ps at FF on 8 SE pins (31 under 20 ps), tile pins +391.8 ps, test enables +173.6 ps, setup +3,029 ps at SS | tile run 7, top run 21 |
| top floorplan check (`scripts/check_floorplan_top.tcl`) | every item passes | floorplan stage: pass (CI trial on 79fcacd, top run 21's floorplan). Top run 21 at global route: every item passes but utilization over fences and strips, 47.7% against 54% +- 6 (hub 50.9%, stage-1 strip 54.2%, collector 47.4%); not yet run on a final top | top run 21 |
| top setup, placed, SS | about -47 ps or better | +58.3 ps, TNS 0 | top run 5 |
| top setup and hold after the clock tree | 0 | -206.8 ps at SS, hold +3.7 ps at FF; the registers' clock 1,011 to 1,109 ps at SS on a trial tree (top run 8's: 1,019 to 1,501) | top run 9 |
| top setup and hold at global route | 0 | top run 20: +9.6 ps at SS, hold +7.0 ps at SS and +2.5 ps at FF. top run 19: -12.7 ps at SS (output ports scan_out[15] and [14]), hold +11.5 ps at SS and +4.9 ps at FF; top run 12: -23.3 ps at SS, hold -6.2 ps at SS and -6.0 ps at FF after repair (top run 11: -28.7 ps, -25.9 ps at FF); top run 13: -14.0 ps, hold -0.9 ps at SS and -27.3 ps at FF | top runs 19, 12 and 13 |
| top setup and hold, routed (sign-off) | 0 | top run 20 after its ECO and threshold swaps: +11.3 ps at SS, hold +5.6 ps at SS and FF, met at every corner in both modes. Top run 19 after its ECO and threshold swaps: +1.8 ps at SS, met at every corner; hold -0.7 ps at FF on one endpoint (the input port cfg_addr[1]), met at SS and TT. Top run 19's route stage, no ECO: -13.7 ps at SS at the port scan_out[15], register paths met; hold -7.1 ps at FF (17 endpoints). Top run 17 after its ECO: +11.6 ps at SS, hold +4.4 ps at SS and +5.0 ps at FF, met at every corner. Top run 17's route stage, no ECO: +13.5 ps at SS, met at every corner; hold -9.5 ps at TT and -16.3 ps at FF (50 endpoints). top run 13 after the ECO: -16.5 ps at SS (2 endpoints, the input mos_valid into a clock gate enable), hold met at every corner (+2.0 ps at FF). Top run 12 after the ECO: -344.3 ps at SS (26 endpoints, tile 2's unbuffered outputs), -7.5 ps at scan_out[7]; hold met at SS, -3.8 ps at TT, -10.8 ps at FF (3 endpoints). Top run 11, no ECO: -128.9 ps, hold -39.8 ps at FF | top runs 20, 19 and 17, top runs 11 to 13 |
| top router violations | 0 | top run 20: 0 after its ECO's 7 router passes (sign-off: 0 routing violations, 0 DRC markers, 0 LVS shorts and opens); 36 after the route stage's 5 passes. Top run 19: 0 after its ECO's 10 router passes (sign-off: 0 routing violations, 0 DRC markers, 0 LVS shorts); 130 after the route stage's 5 passes (124 in sign-off's count), 115 in the collector column, none by the weight banks; top run 17: 143 after the route stage's 5 passes (138 in sign-off's count); its ECO's router left 56 after 5 passes (49 in sign-off's count), 54 of them by the weight banks; top run 13: 25 after 5 passes, 20 after the ECO's 4 (top run 12: 20 and 99) | top runs 20, 19, 17 and 13 |
| top clock insertion and skew, core_clk, SS | balanced against the tiles | top run 20 after its ECO and threshold swaps: 846.9 to 1,186.4 ps at the registers (checks run 12), port skew 39.8 ps in sign-off (limit 47.3), clock slew 34.5 ps at TT. Top run 19 after its ECO and threshold swaps: 855.2 to 1,209.9 ps at the registers (checks run 11), port skew 36.0 ps in sign-off (limit 47.3), clock slew 37.6 ps at TT. Top run 19's route stage, no ECO: 870.7 to 1,209.9 ps at the registers, port skew 83.9 ps at SS, 61.6 at TT, 50.0 at FF (checks run 10). Top run 17 after its ECO: 814.8 to 1,080.6 ps at the registers; port skew 32.2 ps at SS, 37.7 at TT, 38.4 at FF (limit 47.3); before its ECO 54.2, 53.7 and 51.1; top run 13: 821.0 to 1,126.6 ps at the registers (top run 12: 811.8 to 1,117.3 ps) (`make clock-report`); port skew in sign-off 64.8 ps at SS, 40.0 at TT, 32.7 at FF against 47.3 | checks run 12, top run 20, checks runs 11 and 10, top run 19, checks run 9, top run 17, checks run 7, top run 13 |
| SLVT share | 35% at most | tile 0.1%, final top 16.7% of its own cells, 1.8% of all (top run 20 after its ECO, checks run 12; 17.0% on top run 13, checks run 7) | checks runs 12 and 7 |
| scan chains | 1,500 flip-flops at most | tile 1,426 and 1,427, top 1,432, 1,432, 1,432, 1,433 and 86; all 21 shift intact on the final top | checks run 3 |
| busiest M6 cut over the tiles | under 100% | 98% north, 91% south in the router's count, which halves M6 over the tiles; 35% of the tracks in nets crossing | top run 7 |
| static IR drop | tile 0.4%, top 2.0%, sum 2.4% | top run 20 after its ECO and threshold swaps: 1.511% (VDD, at the tile clock trunk), 1.669% (VSS, at the line buffers' SRAM 2), sums 1.64% and 1.79% (checks run 12). Top run 19 after its ECO and threshold swaps: 1.957% (VDD), 2.105% (VSS, fails), at the weight banks' pin channel. Top run 19's route stage: 1.970% (VDD), 2.124% (VSS, fails), at the weight banks' pin channel by their gap; sums 2.10% and 2.25% (checks run 10). Top run 17 after its ECO: 1.703% (VDD), 1.711% (VSS), sums 1.83% and 1.84% (checks run 9); tile 0.0996% (VDD) and 0.106% (VSS), 0.125% and 0.125% with buffered outputs (tile run 6); top 1.682% (VDD) and 1.756% (VSS) with the hub-edge pair (top run 12: 1.993% and 2.140%); sums by `check-targets` 1.81% and 1.88% | top run 20, checks run 12, top run 19, checks run 10, top run 17, checks run 9, tile runs 5 and 6, top run 13, checks run 7 |
| power, peak workload | none given | 156.57 mW (top run 20 after its ECO and threshold swaps); 156.89 mW (top run 19 after its ECO and threshold swaps); 156.86 mW (top run 19's route stage); 156.74 mW (top run 17 after its ECO, tiles at 4.49 mW each of it); 157.08 mW (top run 13) | top runs 13, 17, 19 and 20 |
| flat timing across both levels | 0 | top run 20 after its ECO and threshold swaps: setup -10.0 ps at SS flat (the input port mos_valid into a front-end clock gate enable; the top on its views +11.8 ps), hold met at both corners (checks run 12). Top run 19 after its ECO and threshold swaps: setup -21.2 ps at SS flat (the input port scan_in[7] into tile 3's scan chain; the top on its views +3.4 ps), hold -0.7 ps at FF, the top's own (checks run 11). Top run 19's route stage, no ECO: setup -19.7 ps at SS flat (pt_in_valid into the pass-through; the top on its views -14.7 ps), hold -7.1 ps at FF, the top's own (checks run 10). Top run 17 after its ECO: setup -0.8 ps at SS flat on one endpoint outside the paths across the tiles' edge (the top on its views +12.9 ps), hold met at both corners. Top run 17's route stage (no ECO): setup -26.7 ps at SS flat (the top on its views +13.5 ps), hold -16.3 ps at FF, the top's own. top run 13 after its ECO: setup -43.0 ps at SS on input port paths (the top on its views -15.0 ps; a flat session's mean clock arrival takes in the tiles' registers), data across the tiles' edge +152.4 ps and more, hold met at both corners. Top run 12 after its ECO: setup -310.8 ps at SS (the top on the views -344.3 ps), hold +4.3 ps at SS and -10.8 ps at FF, the top's own. Top run 11 (no ECO): -94.0 ps, hold -39.8 ps at FF | checks runs 12, 11, 10, 9 and 8, checks runs 5 to 7 |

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
at both levels and the four-state run, three targets side by side. The
top's chains and placed fill are judged on the final top by `make
check-top-floorplan` in `make signoff`. `make ci-top-floorplan-fails`
edits the floorplan three ways (SRAMs turned to R180, tile 5 moved onto
tile 4, the mosaic pins on the north edge), and the check failed on each
with the item named in its case (`tests/cases/top_floorplan/`). A trial
of `.ci/run` on a clean clone of commit 79fcacd with an empty HOME and a
bare environment passed in 1,485 s, beside the tile's detailed router
(earlier: 1,543 s on fbde5cc).

`make signoff` has been run once from a clean checkout (top run 13): a
clone of commit 6c55f34 with an empty build folder built the tile to its
views and the top through detailed route in a first sitting, and `make
-k signoff` on the same clone and build folder built the rest (ECO,
final, views and both sign-off runs), redoing no stage whose inputs
were unchanged. The whole flow took about 5.5 hours of machine time
(3 h 46 min and 1 h 37 min), and the own checks 19 minutes.
The top's run failed, and in that make the own checks depended on it
and were skipped; they were run by hand on the same build (checks run
7). Since commit c6e4a03 a failed sign-off run leaves NAME.failed in
build/signoff and the own checks still run, and `make signoff` fails at
the end. Earlier tops were built stage by stage (top runs 7 to 11) or by
one make from the floorplan (top run 12). The own checks
(`flow/checks.mk`: `check-scan-shift`, `check-flat-timing`,
`check-targets`, `check-tile-wells`, and since commit fa53cf1
`check-top-floorplan`; `make xprop`; `make clock-report`)
were run on the final databases of top runs 9 to 13 (`runs/checks_02`
to `checks_07`), and first on the databases named in
`runs/checks_01_scan_flat_targets.rst`.
