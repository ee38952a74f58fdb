# ----------------------------------------------------------------------
# final.tcl    Fill, final database and hand-off files of the top
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/$::env(TOP_FINAL_SOURCE).odb
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)

# A net that keeps the name of a port it no longer reaches (the tiles'
# scan outputs, once the port buffers took the ports) would be the port
# itself in the written netlist, with two drivers.
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [[ord::get_db_block] findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    $net rename [string map {[ _ ] {}} [$bterm getName]]_internal
    incr renamed
}
puts "renamed $renamed nets that carried a port's name"

# ======================================================================
# Fill
# ======================================================================

# Decap first, largest to smallest, then plain fill. Every flavour is
# offered, because a gap takes a filler of its neighbours' implant.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/6_1_fill.odb

# ======================================================================
# Final database and netlist
# ======================================================================

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc $build/6_final.sdc
