# ----------------------------------------------------------------------
# abstract.tcl    LEF and Liberty views of the CNN tile
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output, which would hide hold misses at the top.
set corner $::env(TILE_VIEW_CORNER)
set ::env(TILE_CORNERS) $corner

source flow/dms_tile/setup.tcl

load_tile $tile_dir/$::env(TILE_VIEW_SOURCE).odb

# write_timing_model folds input drivers into every arc, so the SDC is
# read without them.
set ::timing_model_view 1
read_constraints $::env(TILE_FUNC_SDC)
estimate_parasitics -placement

file mkdir $tile_dir/views
write_timing_model -library_name dms_tile_$corner -cell_name dms_tile $tile_dir/views/dms_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $tile_dir/views/dms_tile.lef
}
