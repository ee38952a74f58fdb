# ----------------------------------------------------------------------
# targets_wide_channel.tcl    Top copy with one channel 9 um wider
# ----------------------------------------------------------------------
# Usage: CASE_DB=IN.odb CASE_OUT=OUT.odb openroad -exit tests/cases/checks/targets_wide_channel.tcl

read_db $::env(CASE_DB)
set tile [[ord::get_db_block] findInst u_tile_3]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + [ord::microns_to_dbu 9.0]}] $y
write_db $::env(CASE_OUT)
