# ----------------------------------------------------------------------
# final.tcl    Final database, DEF, netlist and SDC of the tile
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

load_tile $tile_dir/6_1_fill.odb
global_connect

write_db $tile_dir/6_final.odb
write_def $tile_dir/6_final.def

# Fill, decap and taps are left out of the netlist, which holds only
# cells with a logic function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $tile_dir/6_final.v

# SDC of the functional mode as the timer resolved it on the routed tile,
# with its reference register
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(TILE_FUNC_SDC)
write_sdc $tile_dir/6_final.sdc
