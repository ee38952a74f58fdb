# ----------------------------------------------------------------------
# groute.tcl    Global route and congestion over the tiles
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/3_place.odb
read_constraints $::env(TOP_FUNC_SDC)
set_top_wire_rc

set reports $build/reports
file mkdir $reports

# ======================================================================
# Global route
# ======================================================================

# M8 and M9 carry the supply only.
set_routing_layers -signal M2-M7 -clock M4-M7
# M6 and M7 run over the tiles, where no cell pin needs access, so they
# keep nearly all their tracks; the lower layers keep the stock margin.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# The first placement still overflows, so the router stops after a few
# rounds and reports the map instead of spending an hour on it.
global_route -congestion_report_file $reports/4_groute_overflow.rpt -allow_congestion \
    -congestion_iterations 5 -verbose
estimate_parasitics -global_routing

puts "\n==== global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# ======================================================================
# Congestion over the tiles
# ======================================================================

source [file dirname [info script]]/congestion.tcl
report_congestion $reports 4_groute

write_db $build/4_groute.odb
