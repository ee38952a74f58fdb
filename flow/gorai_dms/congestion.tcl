# ----------------------------------------------------------------------
# congestion.tcl    Routing congestion over the tiles of the top
# ----------------------------------------------------------------------

# The busiest M6 cut of a tile row is the vertical line across the row
# whose gcells carry the most M6 wires for their capacity.
proc row_span {first last} {
    set block [ord::get_db_block]
    set low  [[[$block findInst $first] getBBox] yMin]
    set high [[[$block findInst $first] getBBox] yMax]
    set west [[[$block findInst $first] getBBox] xMin]
    set east [[[$block findInst $last] getBBox] xMax]
    return [list $west $low $east $high]
}

# Gcell table, cut and layer summary, and layout outline for the pictures
proc report_congestion {reports stage} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set tech  [ord::get_db_tech]

    # Every gcell's capacity and usage, per layer, for the congestion map
    set table [open $reports/${stage}_gcells.csv w]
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

    # Busiest M6 cut of each tile row
    set m6 [$tech findLayer M6]
    set summary [open $reports/${stage}_congestion.rpt w]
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

    set layout [open $reports/${stage}_layout.csv w]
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
}
