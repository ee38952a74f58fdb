# ----------------------------------------------------------------------
# report.tcl    Timing, cell and layout reports of a tile stage
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

set stage $::env(TILE_REPORT_STAGE)
load_tile $tile_dir/$stage.odb
read_constraints $::env(TILE_FUNC_SDC)
estimate_parasitics -placement

# ======================================================================
# Cells
# ======================================================================

report_cells $stage
report_design_area

# ======================================================================
# Timing
# ======================================================================

report_checks -corner slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {fanout cap slew}
report_checks -corner slow -path_delay max -group_path_count 60 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "FIGURE ${stage}_setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts [format "FIGURE ${stage}_setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts [format "FIGURE ${stage}_hold_wns_%s_ps  %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# ======================================================================
# Picture
# ======================================================================

file mkdir $tile_dir/reports
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $tile_dir/reports/$stage.png
