# ----------------------------------------------------------------------
# grt.tcl    Global route and repair of the top after the tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/4_cts.odb
apply_dont_use
set ::clock_tree_built 1
set_top_wire_rc
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/legalize.tcl
source [file dirname [info script]]/congestion.tcl
source [file dirname [info script]]/clock_rule.tcl

set reports $build/reports
file mkdir $reports

proc report_stage {title} {
    puts "\n==== $title"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts [format "cell area %.0f um2" [cell_area]]
}

# ======================================================================
# Global route
# ======================================================================

# M8 and M9 carry the supply only.
set_routing_layers -signal M2-M7 -clock M4-M7
# The global router halves the capacity of M6 over every tile. It takes
# M6 for a transition layer, because VIA67's M6 landing (54 nm along the
# track) exceeds 0.8 of the 64 nm pitch, and reserves half of a
# transition layer above any macro obstruction on the layer below (the
# tiles' M5). No via lands there but at the tiles' edge pins, and the
# detailed router works on the real tracks, so M6 and M7 keep every track
# here and the lower layers the stock margin. The halving still leaves
# overflow at the busiest cuts, which is allowed. Three rounds keep the
# clock trunks short; ten rounds sent them round the counted overflow on
# M6 and took hold at FF from -34 ps to -114 ps (top run 7).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

pin_access
global_route -congestion_report_file $reports/5_1_grt_overflow.rpt -allow_congestion \
    -congestion_iterations 3 -verbose
estimate_parasitics -global_routing
# The constraints are read once the parasitics are in: the reset pins'
# bound counts from the registers' mean clock arrival, which read before
# them came out at 447.5 ps in place of some 900 (top run 9).
read_constraints $::env(TOP_FUNC_SDC)
report_stage "global route"

# ======================================================================
# Repair on global-route parasitics
# ======================================================================

# Setup first, with no buffer removal, as in the clock-tree stage. Then
# the tile and SRAM clock branches, by their own paths' slack on the
# global-route parasitics, and the leaves of the port registers by their
# distance from the registers' mean clock (branch_balance.tcl). Then
# hold with a margin at both corners, so that the detailed route starts
# from a repaired netlist. The branches come after repair_timing, which
# readies the legalizer that the resizer's insert_buffer calls.
remember_placement
repair_timing -setup -setup_margin 5 -max_iterations 100 -repair_tns 0 -skip_buffer_removal
report_stage "setup repair"
source [file dirname [info script]]/branch_balance.tcl
macro_clock_balance
port_clock_balance gate
estimate_parasitics -global_routing
port_clock_balance leaf
estimate_parasitics -global_routing
report_stage "tile, SRAM and port-register clock branches"
# Hold: with global-route parasitics, 1,465 endpoints missed hold at FF
# (-119 ps, most of them scan inputs), and repair_timing -hold had not
# finished its first iteration after 17 minutes (top run 9). Delay cells
# go on every miss whose setup slack pays for one, in one round on the
# global-route estimate; what remains is left to the ECO on extracted
# parasitics. Top run 9 gave cells to scan inputs and input-port paths
# only here, and sign-off then found 1,360 endpoints under hold at FF,
# most of them between registers of the hub.
set hold_cell_rounds 1
set hold_cell_all 1
set hold_cell_parasitics -global_routing
source [file dirname [info script]]/hold_cells.tcl
claim_new_cells
# The branch and port balance buffers' nets get the trunk rule too.
clock_trunk_rule
global_route -start_incremental
legalize_changed {60 60} $build/5_1_grt.failed.odb
global_connect
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports/5_1_grt_repair_overflow.rpt
estimate_parasitics -global_routing
report_stage "repair at global route"

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

report_congestion $reports 5_1_grt
check_placement -verbose
write_db $build/5_1_grt.odb
