# ----------------------------------------------------------------------
# cts_repair.tcl    Timing repair with the clock tree built
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

load_tile $tile_dir/4_1_cts.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_wire_rc -clock -layer M5

# ======================================================================
# Propagated clocks
# ======================================================================

# The SDC is read once, after the parasitics, because it picks the
# register nearest the mean clock arrival as the ports' reference.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(TILE_FUNC_SDC)

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# ======================================================================
# Timing repair
# ======================================================================

# repair_design skips nets held by case analysis, so scan_en is freed for
# it and held again after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold is repaired with scan_en free, so that the shift paths into the
# scan inputs are fixed too; their setup at the functional period is not
# a real path. The margin covers what flat timing loses inside a block
# (4 to 6 ps) and the step from placement estimates to extraction.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 40 -verbose

# ======================================================================
# Detailed placement and setup recovery
# ======================================================================

# The hold buffers are legalized before setup is judged again: moved off
# their drivers, they add wire that left some port inputs past their
# setup budget. A second setup pass on legal positions removes the
# excess buffers.
detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $tile_dir/4_cts.odb
