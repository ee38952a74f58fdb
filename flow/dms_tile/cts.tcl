# ----------------------------------------------------------------------
# cts.tcl    Clock tree of the CNN tile
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

load_tile $tile_dir/3_place.odb
read_constraints $::env(TILE_FUNC_SDC)
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# The platform estimates clock wires at 51 ohm/um, the M5 strap layer has
# 19, and the tree's trunks are routed there.
set_wire_rc -clock -layer M5

# LVT buffers, the flops' flavour. Leaves are kept to 16 sinks within
# 20 um so that clock-pin slew stays under the 60 ps limit at TT.
repair_clock_inverters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -repair_clock_nets

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# The port delays of this session count from the ideal clock. Repair
# reads the SDC afresh in a session of its own, once the tree's
# parasitics are in.
write_db $tile_dir/4_1_cts.odb
