# ----------------------------------------------------------------------
# pdn.tcl    Power grid of the top
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# M9 carries the strength of the grid, 4 um of each rail in every 10 um
# (40% of the layer per rail). Its gaps of 1 um meet the spacing of wide
# M9, and a 20 um bump landing covers two straps of its own net.
# M8 stays narrow, because its via stacks down to the tiles' M5 straps
# land on M6 and M7, which carry the buses over the tiles.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 0.8   -spacing 4.6   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 4.0   -spacing 1.0   -pitch 10.0 -offset 0.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default arrays between M6 and M7 and above put cuts closer than the
# deck's via spacing, so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Tiles
# ======================================================================

# The top's M5 to M7 straps stay off the tiles, which keeps M6 and M7 for
# the buses. Via stacks join M8 to each tile's M5 straps where they cross.
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dms_tile"} { lappend tiles [$inst getName] }
}
define_pdn_grid -name tile -voltage_domains CORE -macro -instances $tiles \
    -halo {0.5 0.5 0.5 0.5} -obstructions {M5 M6 M7} -grid_over_boundary
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.114

# ======================================================================
# SRAMs
# ======================================================================

# M5 straps cross each SRAM and join its M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
