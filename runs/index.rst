.. ======================================================================
.. index.rst    Table of runs
.. ======================================================================

==============
Gorai-DMS runs
==============

Each row is a run that decided something. Timing is at the SS corner
(946.9 ps, 28 ps setup uncertainty, 5% OCV, scan flip-flops and clock gates
in) with ideal clocks; hold is at the FF corner. Area is the standard-cell
area without taps. Records are in the files named.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - tile 1
     - 0713422
     - placement
     - -206 ps
     - -45.3 ns
     - not repaired
     - not routed
     - not run
     - 4,618 um2 (scan)
     - tile_01_first_placement.rst
   * - tile 2
     - 5d57c9c
     - placement
     - +0.8 ps
     - 0
     - not repaired
     - not routed
     - not run
     - about 4,940 um2
     - tile_03_timing_met.rst
   * - tile 3
     - 985a950
     - placement, views
     - +38.9 ps
     - 0
     - -9.7 ps
     - not routed
     - not run
     - 4,938 um2
     - tile_03_timing_met.rst
   * - tile 4
     - 0e40247
     - placement, views
     - +34.6 ps
     - 0
     - -9.7 ps
     - not routed
     - not run
     - 4,905 um2
     - tile_04_taller_outline.rst
   * - tile 5
     - 0e40247
     - routed, GDS, views, sign-off
     - -11.1 ps (extracted)
     - -12.8 ps, 3 endpoints
     - -2.8 ps (extracted)
     - 0
     - 0
     - 5,178 um2
     - tile_05_routed.rst
   * - tile 5 ECO
     - 0e40247
     - ECO, GDS, views, sign-off
     - +8.5 ps (extracted)
     - 0
     - +7.2 ps (extracted)
     - 0
     - 0
     - 5,178 um2
     - tile_05_routed.rst
   * - tile 6
     - 2fc4330
     - output buffers at 35 fF; clean-clone build to views, sign-off: PASS, 26 passed
     - +7.8 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0
     - 5,207 um2
     - tile_06_output_buffers.rst
   * - tile 7
     - 2fc4330
     - tile run 6 with scan_en free in shift mode and its arcs in the views (commit 79fcacd); empty-folder build to views, sign-off: PASS, 26 passed; scan_en hold +18.1 ps at FF, setup +4,428 ps at SS in shift
     - +7.8 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0
     - 5,207 um2
     - tile_07_scan_enable.rst
   * - top 1
     - first top synthesis
     - global route
     - -44.8 ps placed, -335 ps routed
     - -1.06 ns placed
     - -7.7 ps
     - 119,497 (M6 73,389)
     - not run
     - 5,037 um2
     - top_01_first_placement.rst
   * - top 2
     - 0e40247 and hub commits
     - placement (check failed, DPL-0004)
     - -258.5 ps
     - -55.7 ns
     - -9.5 ps
     - not routed
     - not run
     - 4,907 um2
     - top_02_real_tile.rst
   * - top 3
     - as top 2
     - placement (check failed, DPL-0004)
     - -225.5 ps (scan_in only)
     - -0.80 ns, 7 endpoints
     - -7.3 ps
     - not routed
     - not run
     - 4,852 um2
     - top_03_passthru_fence.rst
   * - top 4
     - 0e40247
     - global route of the placed top (5 rounds, overflow allowed)
     - +11.4 ps
     - 0
     - -7.3 ps
     - M6 23,795; busiest cut 104% / 98%
     - not run
     - 5,023 um2
     - top_04_real_tile_congestion.rst
   * - top 5
     - 0e40247
     - clock tree and repair (five trees)
     - -5.8 ps
     - -15.1 ps
     - +5.6 ps (SS), -0.3 ps (FF)
     - not routed
     - not run
     - 5,527 um2
     - top_05_clock_tree.rst
   * - top 6
     - 0e40247
     - global route (10 rounds, overflow allowed); detailed route stopped in its first optimization pass (26,484 violations)
     - -155.9 ps
     - -11.6 ns
     - -243.9 ps (FF)
     - M6 9,257; busiest cut 105% / 99%
     - not run
     - 5,527 um2
     - top_06_global_route.rst
   * - top 7
     - 0e40247
     - global route (3 rounds) and repair, detailed route (9 passes), fill, GDS, views, whole sign-off run
     - -94.4 ps
     - -6.27 ns
     - -15.8 ps (FF)
     - router count 5,307 (M6 5,106); busiest cut 98% / 91%
     - 6,336 router violations
     - not read
     - top_07_routing.rst
   * - top 8
     - 2fc4330
     - synthesis with register names, placement (+11.8 ps, TNS 0), clock tree with port balance (six tries); not routed
     - -685.6 ps
     - -210.7 ns
     - -107.8 ps (FF)
     - not routed
     - not run
     - 5,611 um2 after the tree
     - top_08_collector_grid_views.rst
   * - top 9
     - 2fc4330
     - placement with the barred cells kept from repair, own clock trunk, 4 router passes, final without ECO, whole sign-off run: FAIL, 20 passed
     - -148.9 ps
     - -6.42 ns
     - -79.4 ps (FF)
     - router count 1,908 (M6 1,806)
     - 4,306 router violations
     - 6,325 um2
     - top_09_clock_trunk.rst
   * - top 10
     - 2fc4330
     - clock tree, global route with branch balance and hold cells, 5 router passes, ECO stopped, final without ECO, whole sign-off run: FAIL (record), 22 passed
     - -140.7 ps
     - -1.20 ns
     - -44.7 ps (FF), -74.1 ps (SS)
     - router count 2,095 (M6 over the tiles)
     - 2,993 router violations
     - 6,290 um2
     - top_10_branch_balance.rst
   * - top 10 ECO
     - 2fc4330
     - ECO on the routed database (branch balance, delay cells, port buffers, 4 router passes), final, whole sign-off run: FAIL (record), 22 passed
     - -20.7 ps (-112.6 ps at scan_out[14])
     - -0.08 ns
     - +1.7 ps (FF), +11.2 ps (SS)
     - router count 2,095 (M6 over the tiles)
     - 2,961 router violations, 337 DRC markers
     - 6,318 um2
     - top_10_branch_balance.rst
   * - checks 3
     - 2fc4330
     - own checks on top run 10: scan shift, xprop and tile wells pass; flat timing, clock report; fences miss
     - -124.4 ps (flat)
     - 
     - -74.1 ps (flat, SS)
     - 
     - 
     - 
     - checks_03_top_run10.rst
   * - checks 4
     - 2fc4330
     - own checks on top run 10's ECO database: scan shift, four-state run, tile wells pass; flat timing, clock report; fences miss
     - -71.4 ps flat (top -113.1 ps)
     - -1.59 ns flat
     - -3.5 ps flat at FF (top +1.7 ps)
     - --
     - --
     - --
     - checks_04_top_run10_eco.rst
   * - top 11
     - 2fc4330
     - clock tree (port registers aimed at the mean), global route, rail vias, 5 router passes, ECO stopped three times (STA-2200, DPL-0036, DRT-1231), final without ECO, whole sign-off run: FAIL (record), 22 passed
     - -128.9 ps
     - -1.51 ns
     - -39.8 ps (FF), -75.4 ps (SS)
     - router count 1,990 (M6 over the tiles)
     - 169 router violations, 10 DRC markers
     - 6,279 um2
     - top_11_port_aim.rst
   * - checks 5
     - 2fc4330
     - own checks on top run 11: scan shift, four-state run, tile wells pass; flat timing, clock report; fences miss
     - -94.0 ps flat (top -128.9 ps)
     - -6.52 ns flat
     - -39.8 ps flat at FF (top the same)
     - --
     - --
     - --
     - checks_05_top_run11.rst
   * - top 12
     - 2fc4330
     - floorplan to sign-off by one make (placement at 0.60, chains by clock net, rail vias), ECO to its end, whole sign-off run: FAIL (record), 22 passed
     - -344.3 ps
     - -2.32 ns
     - -10.8 ps (FF), -3.8 ps (TT), met at SS
     - router count 4,815 (M6 over the tiles)
     - 99 router violations, 2 DRC markers
     - 6,024 um2
     - top_12_density_chains.rst
   * - top 13
     - 2fc4330
     - make signoff from a clean clone (6c55f34) in two sittings: tile to views and PASS, top to GDS, views and whole sign-off: FAIL (ir row to remove, record), 21 passed
     - -16.5 ps
     - -0.02 ns
     - met (+2.0 ps at FF)
     - router count 2,533
     - 20 router violations after the ECO, 7 DRC markers
     - 5,908 um2
     - top_13_clean_build.rst
   * - top 14
     - 2fc4330
     - top run 13's placement; tree stage balanced on a global-route estimate with 60 um repeaters; ECO with port buffers ahead of setup repair, slew at driver pins, 7 router passes: ECO router stopped (DRT-1231) in its third pass, not signed off
     - -14.1 ps (global route)
     - -0.02 ns (global route)
     - -0.5 ps (FF, global route)
     - router count 2,307
     - 41 router violations after the route stage
     - 5,967 um2 (global route)
     - top_14_port_route_estimate.rst
   * - top 15
     - 2fc4330
     - from the floorplan with register-port pins off the hub-edge M5 pair, top run 14's tree stage and the ECO with its router fallback; the ECO's router stopped in pass 3 (DRT-1231, the same pin as top run 14) and its whole-die fallback was stopped by hand; not signed off
     - -4.3 ps (global route)
     - -0.00 ns (global route)
     - met (global route, +1.7 ps at FF)
     - router count 2,298
     - 44 router violations after the route stage, none at the top edge
     - 5,967 um2 (global route)
     - top_15_pin_exclusion.rst
   * - top 16
     - 2fc4330
     - from the floorplan: hub box over the west column, placement density 0.50, double-spacing rule on 1,147 clock trunk nets; route 115 min; on the ECO's extraction 36 hold cells and port registers within 54.9 ps of their mean (top run 15: 556 and 72.9); the ECO's router stopped in pass 3 (DRT-1231 on u_front/line_last_column[4]/D), not signed off
     - +6.0 ps (global route), +2.3 ps (ECO's extraction)
     - 0.00 ns (global route)
     - -0.2 ps (FF, global route), -15.9 ps (FF, ECO's extraction before its repair)
     - router count 997
     - 72 router violations after the route stage
     - 5,878 um2 (global route)
     - top_16_hub_width_trunk_rule.rst
   * - top 17
     - 2fc4330
     - top run 16's flow with pins placed after the grid, 0.3 um clear of edge-reaching M5 straps, and the trunk rule on nets with a register tapped on them (1,158 nets); route 129 min, 143 violations; ECO with pin_splits.tcl (15 nets), the leaf step (port registers 54.2 to 30.5 ps from their mean) and rule_layers.tcl: router 126 min, 56 violations by the weight banks' south ends; sign-off of the ECO database: slack, clocks and electrical items all pass (port skew 32.2 ps), open routing 49, DRC 7 markers, LVS 15 shorts
     - +1.1 ps (global route), +11.6 ps (sign-off, SS)
     - 0.00 ns (global route), 0 (sign-off)
     - +5.0 ps at FF, +4.4 ps at SS (sign-off)
     - router count 1,297
     - 56 router violations after the ECO, 7 DRC markers
     - 5,877 um2 (global route), 5,883 um2 (sign-off)
     - top_17_strap_clear_pins.rst
   * - top 18
     - 2fc4330
     - weight banks' gap lined up with the spine (banks 2 and 3 end at 138.0 um, banks 0 and 1 start at 148.6 um); clock-gate clusters within 40 um; collector spread trial dropped (DPL-0036); judged at global route: 5 setup misses on pt_in_data paths through hold cells; route stage started and stopped for the reroute of top run 17
     - -82.1 ps (global route), +5.9 ps before its hold cells
     - -0.39 ns (global route)
     - -1.0 ps at FF, +5.8 ps at SS (global route)
     - router count 1,198
     - --
     - 5,906 um2 (global route)
     - top_18_spine_mouth.rst
   * - top 19
     - 2fc4330
     - top run 18's floorplan with the west strip at 18%, built from an empty build folder (tile rebuilt: SIGNOFF PASS, figures equal tile run 6's); route 145 min, 130 violations, none by the banks' ends, 115 in the collector column; sign-off of the route stage without ECO: 22 pass, IR VSS 2.124% (VDD 1.970%) at the banks' pin channel by the gap, hold, port skew (83.9 ps), slew and port buffers left for the ECO
     - -12.7 ps (global route), -13.7 ps (sign-off, SS, output port)
     - -0.02 ns (global route)
     - +4.9 ps at FF (global route), -7.1 ps at FF (sign-off)
     - router count 1,170
     - 130 router violations, 9 DRC markers
     - 5,918 um2 (global route and sign-off)
     - top_19_clean_rebuild.rst
   * - top 19 ECO
     - 2fc4330
     - top run 19's ECO with up to 25 router passes: 0 violations after 10 (2 h 50 min); threshold swaps after it (8 drivers to LVT); sign-off: routing, DRC (0 markers), LVS shorts (0), setup, clocks (port skew 36.0 ps) and electrical pass; open hold -0.7 ps at FF (port cfg_addr[1]), IR VSS 2.105%, lvs wells (tool)
     - +1.8 ps (sign-off, SS)
     - 0
     - -0.7 ps at FF (sign-off, 1 endpoint)
     - --
     - 0 router violations, 0 DRC markers
     - 5,926.7 um2 (sign-off)
     - top_19_clean_rebuild.rst
   * - top 20
     - 2fc4330
     - top run 19 with an M5 pair at each side of the weight banks' pin channel and one site of padding by each collector cell; judged at global route (OpenROAD's drop estimate: channel's worst VSS point 5.15 to 2.27 mV); route stage 36 violations after 5 passes (top run 19: 130), ECO not run
     - +9.6 ps (global route)
     - 0 (global route)
     - +2.5 ps at FF (global route)
     - router count 1,241
     - 36 router violations (route stage)
     - 5,925 um2 (global route)
     - top_20_channel_pairs.rst
   * - top 20 ECO
     - 2fc4330
     - top run 20's ECO with a hold margin of 20 ps on paths from input ports: 0 violations after 7 router passes (3 h 28 min); threshold swaps changed 1 cell; sign-off: 26 checks pass (routing 0, DRC 0 markers, LVS shorts and opens 0, setup, hold, clocks with port skew 39.8 ps, electrical, IR 1.511% VDD and 1.669% VSS); failed only on the emptied pending rows of slack and ir; run again with them removed: SIGNOFF OPEN (29 pass, lvs wells open on its tool row)
     - +11.3 ps (sign-off, SS)
     - 0
     - +5.6 ps at FF (sign-off)
     - --
     - 0 router violations, 0 DRC markers
     - 5,938.3 um2 (sign-off)
     - top_20_channel_pairs.rst
   * - top 21
     - 2fc4330
     - top run 20's flow from an empty build folder on tile run 7, scan_en free in shift mode (commit 79fcacd); route stage, started again, ended after 5 passes and 5 h 34 min with 36 violations (the time in the hub's workers); ECO: 563 hold cells, 52 listed misses from scan_en, router 7 passes to 0 in 5 h 48 min; threshold swaps now also meet setup (pt_in_valid -1.0 ps in a stopped sign-off); sign-off: SIGNOFF OPEN, 28 passed, lvs open on wells alone, hold met in both modes with scan_en timed
     - +8.5 ps (sign-off, SS)
     - 0
     - +5.5 ps at FF (sign-off)
     - router count 1,310 (global route)
     - 0 router violations, 0 DRC markers
     - 5,963.0 um2 (sign-off)
     - top_21_scan_enable.rst
   * - checks 7
     - 2fc4330
     - own checks on top run 13: scan shift, four-state run, tile wells, IR sums pass; flat timing, clock report; tile utilization, hub and west-strip fences miss
     - -43.0 ps flat (top -15.0 ps on its views)
     - -0.11 ns flat
     - met flat (+2.0 ps at FF)
     - --
     - --
     - --
     - checks_07_top_run13.rst
   * - checks 13
     - 2fc4330
     - own checks on top run 21 after its ECO and threshold swaps: floorplan check (utilization 48.0%), scan shift, four-state run, tile wells, IR sums (1.65%, 1.79%) pass; hub (51.1%) and collector (47.6%) fences met, west strip 57.9% and tile utilization 61.5% miss; flat timing (mos_valid -12.1 ps at SS) misses; clock report
     - -12.1 ps flat (top +9.0 ps on its views)
     - -0.03 ns flat
     - met flat (+5.5 ps at FF)
     - --
     - --
     - --
     - checks_13_top_run21_eco.rst
   * - checks 12
     - 2fc4330
     - own checks on top run 20 after its ECO and threshold swaps: scan shift, four-state run, tile wells, IR sums (1.64%, 1.79%) pass; hub (51.1%) and collector (47.6%) fences met, west strip 54.7% and tile utilization 61.5% miss; flat timing, clock report
     - -10.0 ps flat (top +11.8 ps on its views)
     - -0.01 ns flat
     - met flat (+5.6 ps at FF)
     - --
     - --
     - --
     - checks_12_top_run20_eco.rst
   * - checks 11
     - 2fc4330
     - own checks on top run 19 after its ECO and threshold swaps: scan shift, four-state run, tile wells, IR sums (2.08%, 2.23%) pass; fences met (hub 51.0%, west strip 53.6%, collector 47.4%), tile utilization 61.5% misses; flat timing, clock report
     - -21.2 ps flat (top +3.4 ps on its views)
     - -0.04 ns flat
     - -0.7 ps at FF flat (the top's own)
     - --
     - --
     - --
     - checks_11_top_run19_eco.rst
   * - checks 10
     - 2fc4330
     - own checks on top run 19's route stage (no ECO): scan shift, four-state run, tile wells, IR sums (2.10%, 2.25%) pass; hub (50.9%), west strip (53.6%) and collector (47.3%) fences met without ECO cells, tile utilization 61.5% misses; flat timing, clock report
     - -19.7 ps flat (top -14.7 ps on its views)
     - -0.08 ns flat
     - -7.1 ps at FF flat (the top's own)
     - --
     - --
     - --
     - checks_10_top_run19_route.rst
   * - checks 9
     - 2fc4330
     - own checks on top run 17 after its ECO: scan shift, four-state run, tile wells, IR sums (1.83%, 1.84%) pass; hub (50.9%) and collector (46.9%) fences met, west strip 66.3% and tile utilization 61.5% miss; flat timing, clock report
     - -0.8 ps flat (top +12.9 ps on its views)
     - -0.8 ps flat
     - met flat (+4.4 ps at SS, +5.0 ps at FF)
     - --
     - --
     - --
     - checks_09_top_run17_eco.rst
   * - checks 8
     - 2fc4330
     - own checks on top run 17's route stage (no ECO): scan shift, four-state run, tile wells, IR sums (1.83%, 1.84%) pass; hub (50.8%) and collector (46.8%) fences met, west strip 66.3% and tile utilization 61.5% miss; flat timing, clock report
     - -26.7 ps flat (top +13.5 ps on its views)
     - -0.11 ns flat
     - -16.3 ps at FF (no ECO)
     - --
     - --
     - --
     - checks_08_top_run17.rst
   * - checks 6
     - 2fc4330
     - own checks on top run 12: scan shift, four-state run, tile wells, IR sums pass; flat timing, clock report; hub and west-strip fences miss
     - -310.8 ps flat (top -344.3 ps)
     - -2.03 ns flat
     - -10.8 ps flat at FF (top the same)
     - --
     - --
     - --
     - checks_06_top_run12.rst
   * - checks 2
     - 2fc4330
     - own checks on top run 9: scan shift, xprop and tile wells pass; flat timing, clock report; fences miss
     - -113.2 ps (flat)
     - 
     - -135.8 ps (flat, SS)
     - 
     - 
     - 
     - checks_02_top_run9.rst
   * - tile 5, again
     - 0e40247
     - whole sign-off run with the top's new M8 stacks as IR sources: PASS, 26 checks
     - +8.5 ps
     - 0
     - +7.2 ps (FF)
     - 
     - clean
     - 5,178 um2
     - top_08_collector_grid_views.rst
   * - function 1
     - d04549c
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - function_01_bench_and_mutants.rst
   * - function 2
     - 0e40247
     - bench, coverage, mutants (both levels)
     - 
     - 
     - 
     - 
     - 
     - 
     - function_02_survivors_coverage_xprop.rst
   * - function 3
     - 2fc4330
     - bench, coverage, mutants (top); faults of the front end's gain
     - 
     - 
     - 
     - 
     - 
     - 
     - function_03_front_gain.rst
   * - four-state 1
     - 0e40247
     - Icarus run after reset, pass
     - 
     - 
     - 
     - 
     - 
     - 
     - function_02_survivors_coverage_xprop.rst
