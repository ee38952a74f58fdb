# ----------------------------------------------------------------------
# global_place.tcl    Global placement and scan chains
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl
source flow/common/scan_stitch.tcl

load_tile $tile_dir/2_floorplan.odb
read_constraints $::env(TILE_FUNC_SDC)
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ======================================================================
# Global placement
# ======================================================================

# Cells are spread at a target density ten points above the utilization,
# which leaves the repair buffers room near their drivers.
set density [expr {$utilization + 0.10}]

global_placement -skip_io -density $density
place_tile_pins
global_placement -timing_driven -routability_driven -density $density
global_connect

# ======================================================================
# Scan chains
# ======================================================================

scan_stitch 2 {scan_in[%d]} {scan_out[%d]}

# The chains are stitched in the database, which the timer in this
# session no longer follows, so repair runs in a session of its own.
write_db $tile_dir/3_1_place_gp.odb
