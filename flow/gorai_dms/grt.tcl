# ----------------------------------------------------------------------
# grt.tcl    Global route and repair of the top after the tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)
set_top_wire_rc
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/congestion.tcl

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
# M6 and M7 run over the tiles, where no cell pin needs access, so they
# keep nearly all their tracks; the lower layers keep the stock margin.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

pin_access
# The global router counts M6 over the tiles at about 60% of its tracks
# (resources of 1.72M on M6 against 2.76M on M7 at the same pitch, with
# or without the power grid; top run 5), and reports overflow where the
# nets at the busiest cut fill about half of the real tracks. Its
# overflow is therefore allowed here, after ten rounds, and the detailed
# router, which works on the real tracks, must end with no violation.
global_route -congestion_report_file $reports/5_1_grt_overflow.rpt -allow_congestion \
    -congestion_iterations 10 -verbose
estimate_parasitics -global_routing
report_stage "global route"

# No repair runs on global-route parasitics: repair_design had not ended
# its first pass over 40,138 nets after ten minutes (top run 6). Timing is
# mended by the ECO stage on the routed database.

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

report_congestion $reports 5_1_grt
check_placement -verbose
write_db $build/5_1_grt.odb
