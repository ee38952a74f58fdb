# ----------------------------------------------------------------------
# place.tcl    Timing repair and detailed placement
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

load_tile $tile_dir/3_1_place_gp.odb
read_constraints $::env(TILE_FUNC_SDC)
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ======================================================================
# Timing repair
# ======================================================================

estimate_parasitics -placement

# repair_design skips nets held by case analysis, which would leave
# scan_en driving 3,000 scan and clock-gate pins unbuffered. The case
# analysis is lifted for the repair and the SDC read again after it.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints $::env(TILE_FUNC_SDC)

repair_timing -setup -repair_tns 100 -verbose

# ======================================================================
# Detailed placement
# ======================================================================

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $tile_dir/3_place.odb
