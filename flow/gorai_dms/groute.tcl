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
set_global_routing_layer_adjustment M2-M7 0.25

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

set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set xs    [$grid getGridX]
set ys    [$grid getGridY]
set tech  [ord::get_db_tech]

# Every gcell's capacity and usage, per layer, for the congestion map
set table [open $reports/4_groute_gcells.csv w]
puts $table "layer,x0,y0,x1,y1,capacity,usage"
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            puts $table [format "%s,%.3f,%.3f,%.3f,%.3f,%.0f,%.0f" $name \
                [ord::dbu_to_microns [lindex $xs $i]] [ord::dbu_to_microns [lindex $ys $j]] \
                [ord::dbu_to_microns [lindex $xs [expr {$i + 1}]]] [ord::dbu_to_microns [lindex $ys [expr {$j + 1}]]] \
                [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
        }
    }
}
close $table

# The busiest M6 cut of each tile row: the vertical line across the row
# whose gcells carry the most M6 wires for their capacity.
proc row_span {first last} {
    set block [ord::get_db_block]
    set low  [[[$block findInst $first] getBBox] yMin]
    set high [[[$block findInst $first] getBBox] yMax]
    set west [[[$block findInst $first] getBBox] xMin]
    set east [[[$block findInst $last] getBBox] xMax]
    return [list $west $low $east $high]
}

set m6 [$tech findLayer M6]
set summary [open $reports/4_groute_congestion.rpt w]
foreach {row first last} {north u_tile_0 u_tile_3 south u_tile_4 u_tile_7} {
    lassign [row_span $first $last] west low east high
    set busiest {0 0 0 0}
    set total_usage 0
    set total_capacity 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [lindex $xs $i]
        if {$x < $west || $x >= $east} continue
        set usage 0
        set capacity 0
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [lindex $ys $j]
            if {$y < $low || $y >= $high} continue
            set usage [expr {$usage + [$grid getUsage $m6 $i $j]}]
            set capacity [expr {$capacity + [$grid getCapacity $m6 $i $j]}]
        }
        set total_usage [expr {$total_usage + $usage}]
        set total_capacity [expr {$total_capacity + $capacity}]
        if {$capacity > 0 && double($usage) / $capacity > double([lindex $busiest 1]) / max(1, [lindex $busiest 2])} {
            set busiest [list [ord::dbu_to_microns $x] $usage $capacity $i]
        }
    }
    lassign $busiest x usage capacity
    set line [format "%-5s row: busiest M6 cut at x = %.1f um, %.0f of %.0f tracks (%.0f%%); M6 over the row %.0f%% used" \
        $row $x $usage $capacity [expr {100.0 * $usage / max(1, $capacity)}] \
        [expr {100.0 * $total_usage / max(1, $total_capacity)}]]
    puts $line
    puts $summary $line
}

# Usage per layer over the tiles alone
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dms_tile"} { lappend tile_boxes [$inst getBBox] }
}
foreach name {M5 M6 M7} {
    set layer [$tech findLayer $name]
    set usage 0
    set capacity 0
    set over 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [lindex $xs $i]
            set y [lindex $ys $j]
            set over_tile 0
            foreach box $tile_boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set over_tile 1; break }
            }
            if {!$over_tile} continue
            set cell_usage [$grid getUsage $layer $i $j]
            set cell_capacity [$grid getCapacity $layer $i $j]
            set usage [expr {$usage + $cell_usage}]
            set capacity [expr {$capacity + $cell_capacity}]
            if {$cell_usage > $cell_capacity} { set over [expr {$over + $cell_usage - $cell_capacity}] }
        }
    }
    set line [format "%s over the tiles: %.0f of %.0f tracks used (%.0f%%), overflow %.0f" \
        $name $usage $capacity [expr {100.0 * $usage / max(1, $capacity)}] $over]
    puts $line
    puts $summary $line
}
close $summary

# ======================================================================
# Layout for the pictures
# ======================================================================

set layout [open $reports/4_groute_layout.csv w]
puts $layout "kind,name,x0,y0,x1,y1"
lassign [lmap value [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
puts $layout "die,die,$x0,$y0,$x1,$y1"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE"} {
        set group [$inst getGroup]
        set kind [expr {$group eq "NULL" ? "cell" : "cell_[$group getName]"}]
    } else {
        continue
    }
    puts $layout "$kind,[$inst getName],$x0,$y0,$x1,$y1"
}
foreach region [$block getRegions] {
    foreach rect [$region getBoundaries] {
        lassign [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
        puts $layout "fence,[$region getName],$x0,$y0,$x1,$y1"
    }
}
foreach strip [[odb::dbStringProperty_find $block repeater_strips] getValue] {
    puts $layout "strip,strip,[join $strip ,]"
}
close $layout

write_db $build/4_groute.odb
