# ----------------------------------------------------------------------
# repair_route.tcl    Reroute of the ECO router's last violations
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
read_db $build/5_3_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
source [file dirname [info script]]/pin_splits.tcl
source [file dirname [info script]]/rule_layers.tcl

# ======================================================================
# Nets at the violations
# ======================================================================

# Every signal or clock net that the ECO router names in a violation is
# routed again, with its guides renewed. Supply nets and macro
# obstructions stay as they are.
set block  [ord::get_db_block]
set report [open $build/reports/5_3_eco_drc.rpt]
set violations 0
set nets {}
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    # Names keep their escaped brackets, so the line is split by regexp.
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![string match net:* $source]} continue
        set name [string range $source 4 end]
        set net  [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 41 "net $name of the ECO router's report is not in the database" }
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set nets $name $net
    }
}
close $report
puts "FIGURE repair_route_violations_before $violations"

global_route -start_incremental
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The ECO's own router can cut a wire on a gcell line inside a pin of its
# net, as the route stage's did (pin_splits.tcl).
set split_nets [pin_split_nets]
foreach net $split_nets {
    odb::dbWire_destroy [$net getWire]
    dict set nets [$net getName] $net
}
puts "FIGURE repair_route_pin_split_nets [llength $split_nets]"
puts "FIGURE repair_route_nets [dict size $nets]"

complete_rule_layers
global_route -end_incremental -verbose

# ======================================================================
# Detailed route
# ======================================================================

detailed_route -output_drc $build/reports/5_4_repair_drc.rpt \
    -droute_end_iter $::env(TOP_REPAIR_ROUTE_ITERATIONS) -or_seed 1 -verbose 1
check_placement -verbose
check_antennas -report_file $build/reports/5_4_repair_antenna.rpt

write_db $build/5_4_repair.odb
