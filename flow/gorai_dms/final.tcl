# ----------------------------------------------------------------------
# final.tcl    Fill, final database and hand-off files of the top
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/$::env(TOP_FINAL_SOURCE).odb
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)

# ======================================================================
# Fill
# ======================================================================

# Decap first, where the rows have room, then plain fill.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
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
