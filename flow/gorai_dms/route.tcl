# ----------------------------------------------------------------------
# route.tcl    Detailed route of the top
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)

set reports $build/reports
file mkdir $reports

# Rails of the stage-1 strip that the floorplan left without a V1 array
# get one before the router runs (rail_vias.tcl; none where the
# floorplan's grid already has them).
source [file dirname [info script]]/rail_vias.tcl
add_rail_vias

# The number of router passes is a setting of the stage (TOP_ROUTE_ITERATIONS).
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 2 \
    -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -or_seed 1 -verbose 1

write_db $build/5_2_route.odb
