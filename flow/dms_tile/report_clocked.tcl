# ----------------------------------------------------------------------
# report_clocked.tcl    Reports of a tile stage with its clock tree
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

set stage $::env(TILE_REPORT_STAGE)
load_tile $tile_dir/$stage.odb

# ======================================================================
# Parasitics
# ======================================================================

# Placement estimates after the tree, the router's guides after global
# routing, and extraction with the platform's rules once routed.
switch -glob $stage {
    4_* {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    5_1_* {
        estimate_parasitics -global_routing
    }
    default {
        # Each corner reads the SPEF on its own: extracted once into a
        # session with two corners, hold at FF read 26 ps off sign-off's.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        file mkdir $tile_dir/reports
        write_spef $tile_dir/reports/$stage.spef
        foreach corner {slow fast} {
            read_spef -corner $corner $tile_dir/reports/$stage.spef
        }
    }
}

# The SDC picks its reference register from the clock arrivals, so it is
# read once the parasitics are in.
set ::clock_tree_built 1
read_constraints $::env(TILE_FUNC_SDC)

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
report_checks -corner slow -path_delay max -group_path_count 40 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded
report_checks -corner slow -path_delay min -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "FIGURE ${stage}_setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts [format "FIGURE ${stage}_setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts [format "FIGURE ${stage}_hold_wns_%s_ps  %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts [format "FIGURE ${stage}_hold_tns_%s_ps  %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# ======================================================================
# Clock tree
# ======================================================================

# Skew and insertion delay at the registers, one corner at a time, for
# the top's balancing
foreach corner {slow fast} {
    puts "CORNER $corner"
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
    report_clock_latency -scenes $corner
}

# The same without the 5% derates, as the top's balancing reads them
unset_timing_derate
foreach corner {slow fast} {
    puts "CORNER $corner nominal"
    report_clock_latency -scenes $corner
}

# ======================================================================
# Picture
# ======================================================================

save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $tile_dir/reports/$stage.png
