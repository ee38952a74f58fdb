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

# M9 carries the strength of the grid, 2 um of each rail in every 5 um
# (40% of the layer per rail). The straps stay at M9's largest width of
# 2 um, and a 20 um bump landing covers four straps of its own net.
# M8 spreads the current across M9's straps, 2 um of each rail in every
# 5.4 um. At 0.8 um in every 10.8 um it left the grid five times weaker
# across than along, and VDD dropped 3.08% at the hub's west edge (top
# run 7).
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300

# The regular M5 pair nearest the hub's east edge falls 0.7 um beyond
# the rows, so the last 4 um of every hub row fed the spine repeaters
# along M1 and M2 alone (VDD 2.13% at wire853, top run 11). One more
# pair ends 0.2 um inside the row end and takes its own via stacks.
set hub_box  [lindex [[[ord::get_db_block] findRegion hub] getBoundaries] 0]
set hub_east [ord::dbu_to_microns [$hub_box xMax]]
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 \
    -offset [expr {$hub_east - 0.452}] -number_of_straps 1
# The weight banks' pin channel (x = 63.16 to 70.16 um) holds the spine's
# repeaters where it meets the banks' gap, about 50 BUFx16f and BUFx12f
# in 7 x 6 um, and the SRAMs' clock buffers at its south end. The SRAM
# grid's 2 um halos leave the regular pairs out of the channel, and
# pdngen filled it with one pair at its middle; the cells by the banks'
# edges drew their current up to 3 um along M1 and M2 to its via stacks:
# VSS dropped 2.124% at wire635 (64.37, 138.78 um; top run 19's route
# stage). Two pairs now stand in the channel, one at each side just
# inside the halos. An offset is the centre of a pair's first (VSS)
# strap; the west pair keeps 0.09 um from the regular pair that crosses
# the banks' gap at x = 65.04 to 65.35 um (a first trial 0.24 um further
# west lost its VSS strap to that pair).
set channel [lindex [[odb::dbStringProperty_find [ord::get_db_block] pin_channels] getValue] end]
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
foreach offset [list [expr {$channel_x0 + 2.34}] [expr {$channel_x1 - 2.412}]] {
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 0.7   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 0.5   -pitch 5.0  -offset 0.5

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
# the buses. Via stacks join M8 to each tile's M5 straps where they cross,
# at most four cuts long, so that their M6 pads stay within M6's largest
# width of 640 nm (M6.W.2 at the tiles' straps in top run 7).
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dms_tile"} { lappend tiles [$inst getName] }
}
define_pdn_grid -name tile -voltage_domains CORE -macro -instances $tiles \
    -halo {0.5 0.5 0.5 0.5} -obstructions {M5 M6 M7} -grid_over_boundary
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.114 -max_rows 4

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

# V1 arrays on the rails that pdngen leaves without one (the stage-1
# strip's rows at the west edge)
source [file dirname [info script]]/rail_vias.tcl
add_rail_vias
