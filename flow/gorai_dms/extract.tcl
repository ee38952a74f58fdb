# ----------------------------------------------------------------------
# extract.tcl    Parasitic extraction of a routed top database
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# Extraction rewrites the router's patches in the loaded database, so it
# runs in a session of its own, and the database is not written back.
read_db $build/$::env(TOP_EXTRACT_SOURCE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_EXTRACT_SPEF)

# ======================================================================
# Timing on the extracted parasitics
# ======================================================================

foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_EXTRACT_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)

set stage   $::env(TOP_EXTRACT_SOURCE)
set reports $build/reports
file mkdir $reports
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "FIGURE %s_setup_%s_ps %.1f" $stage $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts [format "FIGURE %s_setup_tns_%s_ps %.1f" $stage $corner \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts [format "FIGURE %s_hold_%s_ps %.1f" $stage $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts [format "FIGURE %s_hold_tns_%s_ps %.1f" $stage $corner \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
