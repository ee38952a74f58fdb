# ----------------------------------------------------------------------
# views.tcl    Parasitics, Liberty and LEF views of the top
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output, which would hide hold misses at the chip level.
set corner $::env(TOP_VIEW_CORNER)
set ::env(TOP_CORNERS) $corner

source [file dirname [info script]]/setup.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
set ::timing_model_view 1
read_constraints $::env(TOP_FUNC_SDC)

set views $build/views
file mkdir $views

# ASAP7 has one set of extraction rules, so each corner's SPEF differs
# only in its name. The extraction does not reach the timer, so the SPEF
# is read back before the Liberty view is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/gorai_dms_$corner.spef
read_spef $views/gorai_dms_$corner.spef
write_timing_model -library_name gorai_dms_$corner -cell_name gorai_dms $views/gorai_dms_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/gorai_dms.lef
    write_verilog $views/gorai_dms.v
    write_sdc $views/gorai_dms.sdc
}
