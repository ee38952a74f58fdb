# ----------------------------------------------------------------------
# groute.tcl    Global routing and repair on its parasitics
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

load_tile $tile_dir/4_cts.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ======================================================================
# Global routing
# ======================================================================

# M2 carries the cells' pin access and the follow-pin rails, so it gets
# the largest reduction. M5 loses its strap tracks to the obstructions
# already.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20

file mkdir $tile_dir/reports
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $tile_dir/reports/5_1_congestion.rpt

# ======================================================================
# Repair on routed parasitics
# ======================================================================

# The SDC is read once, after the parasitics, because it picks the ports'
# reference register from the clock arrivals.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(TILE_FUNC_SDC)

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 5 -repair_tns 100

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100

# New and moved cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/5_1_congestion_repair.rpt
global_connect
check_placement -verbose

# ======================================================================
# Antennas
# ======================================================================

# The ASAP7 technology LEF carries no antenna rules, so this is expected
# to find nothing.
check_antennas -report_file $tile_dir/reports/5_1_antenna.rpt

write_db $tile_dir/5_1_grt.odb
