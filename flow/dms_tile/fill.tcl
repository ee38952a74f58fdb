# ----------------------------------------------------------------------
# fill.tcl    Decap and filler cells of the routed tile
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

load_tile $tile_dir/5_3_eco.odb

# Decaps first, largest to smallest, so that the fillers take only what
# the decaps cannot use. Every flavour is offered, because a gap takes a
# filler of its neighbours' implant.
set fillers {}
foreach vt $vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $tile_dir/6_1_fill.odb
