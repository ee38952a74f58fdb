# ----------------------------------------------------------------------
# abstract.tcl    LEF, Liberty, SPEF and netlist views of the tile
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output, which would hide hold misses at the top.
set corner $::env(TILE_VIEW_CORNER)
set source $::env(TILE_VIEW_SOURCE)
set ::env(TILE_CORNERS) $corner

source flow/dms_tile/setup.tcl

load_tile $tile_dir/$source.odb
set view_dir [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : "$tile_dir/views"}]
file mkdir $view_dir

# ======================================================================
# Parasitics
# ======================================================================

# A routed database is extracted, with the platform's one rule set for
# every corner; a placed one has only placement estimates. The extraction
# does not reach the timer, so the SPEF is read back before the views are
# timed.
if {[string match 6_* $source]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $view_dir/dms_tile_$corner.spef
    read_spef $view_dir/dms_tile_$corner.spef
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}

# ======================================================================
# Liberty
# ======================================================================

# write_timing_model folds input drivers into every arc, so the SDC is
# read without them.
set ::timing_model_view 1
read_constraints $::env(TILE_FUNC_SDC)

# One view serves both modes, so scan_en is freed and its setup and hold
# checks go into the view. The top's functional mode holds the pin at 0
# and its shift mode leaves it free.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name dms_tile_$corner -cell_name dms_tile $view_dir/dms_tile_$corner.lib

# ======================================================================
# LEF and netlist
# ======================================================================

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dms_tile.lef
}
