# ----------------------------------------------------------------------
# route.tcl    Detailed routing of the CNN tile
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

load_tile $tile_dir/5_1_grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

if {![grt::have_routes]} {
    utl::error FLW 10 "$tile_dir/5_1_grt.odb holds no global routes"
}

file mkdir $tile_dir/reports
detailed_route \
    -output_drc $tile_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $tile_dir/reports/5_2_antenna.rpt

write_db $tile_dir/5_2_route.odb
