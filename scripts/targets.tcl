# ----------------------------------------------------------------------
# targets.tcl    Utilization, channel and Vt targets of a level
# ----------------------------------------------------------------------
# Usage: TARGET_LEVEL=dms_tile TARGET_DB=X.odb TARGET_COUNTS=tile.counts \
#        openroad -exit scripts/targets.tcl
#        TARGET_LEVEL=gorai_dms TARGET_DB=X.odb TARGET_TILE_COUNTS=tile.counts \
#        openroad -exit scripts/targets.tcl
# Sourced without TARGET_LEVEL, it only defines the measuring procedures.

# ======================================================================
# Measures
# ======================================================================

# A standard cell that counts: logic, flip-flops, clock gates, buffers,
# clock tree, tie cells and well taps. Fill and decap cells fill what is
# left after routing and do not count, nor do macros.
proc counted_cell {inst} {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} { return 0 }
    return [expr {![regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc cell_box_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# Counted cell area over the core, in percent
proc core_utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[counted_cell $inst]} { set area [expr {$area + [cell_box_area $inst]}] }
    }
    lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
    return [list [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}] $area [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# {name percent cell_area region_area} for each fenced region: every
# counted cell whose centre lies in one of the region's boxes, member or not
proc fence_utilization {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        dict set regions [$region getName] [lmap rect [$region getBoundaries] {box_microns $rect}]
    }
    set cells [dict map {name boxes} $regions { expr 0.0 }]
    foreach inst [$block getInsts] {
        if {![counted_cell $inst]} continue
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        dict for {name boxes} $regions {
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                    dict set cells $name [expr {[dict get $cells $name] + [cell_box_area $inst]}]
                    break
                }
            }
        }
    }
    set result {}
    dict for {name boxes} $regions {
        set area 0.0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
        lappend result [list $name [expr {100.0 * [dict get $cells $name] / $area}] [dict get $cells $name] $area]
    }
    return $result
}

# Tile copies by row, each row as a list of {x index box} from west to east
proc tile_rows {} {
    set rows {north {} south {}}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "dms_tile"} continue
        regexp {u_tile_(\d+)$} [$inst getName] -> index
        set box [box_microns [$inst getBBox]]
        dict lappend rows [expr {$index < 4 ? "north" : "south"}] [list [lindex $box 0] $index $box]
    }
    return [dict map {row tiles} $rows { lsort -real -index 0 $tiles }]
}

# {label width} of every plain channel between two tiles of a row, and of
# the spine between the rows
proc tile_channels {} {
    set rows [tile_rows]
    set channels {}
    foreach row {north south} {
        set tiles [dict get $rows $row]
        for {set k 1} {$k < [llength $tiles]} {incr k} {
            set west [lindex $tiles [expr {$k - 1}]]
            set east [lindex $tiles $k]
            lappend channels [list "$row u_tile_[lindex $west 1]-u_tile_[lindex $east 1]" \
                [expr {[lindex $east 2 0] - [lindex $west 2 2]}]]
        }
    }
    if {[llength [dict get $rows north]] && [llength [dict get $rows south]]} {
        set north_bottom [tcl::mathfunc::min {*}[lmap tile [dict get $rows north] {lindex $tile 2 1}]]
        set south_top    [tcl::mathfunc::max {*}[lmap tile [dict get $rows south] {lindex $tile 2 3}]]
        lappend channels [list spine [expr {$north_bottom - $south_top}]]
    }
    return $channels
}

# {cells slvt}: counted cells that carry a threshold flavor, taps aside
proc vt_counts {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![counted_cell $inst]} continue
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} continue
        incr cells
        if {$flavor eq "SL"} { incr slvt }
    }
    return [list $cells $slvt]
}

if {![info exists ::env(TARGET_LEVEL)]} return

# ======================================================================
# Main
# ======================================================================

set tile_utilization_pct 58.0
set fence_utilization_pct 54.0
set channel_um           12.0
set slvt_pct             35.0

set ::misses 0
proc verdict {name value limit unit detail} {
    # Judged as printed, to one decimal
    set shown [format %.1f $value]
    set ok [expr {$shown <= $limit}]
    if {!$ok} { incr ::misses }
    puts [format "%-4s %-30s %6s %-2s (at most %.1f)  %s" [expr {$ok ? "PASS" : "MISS"}] $name $shown $unit $limit $detail]
}

proc stop {message} {
    puts "TARGETS FAIL: $message"
    exit 1
}

set level $::env(TARGET_LEVEL)
if {$level ni {dms_tile gorai_dms}} { stop "TARGET_LEVEL is $level, not dms_tile or gorai_dms" }
if {![file isfile $::env(TARGET_DB)]} { stop "$::env(TARGET_DB) is missing" }
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { stop "$::env(TARGET_DB) holds [$block getName], not $level" }
puts "targets of $level on $::env(TARGET_DB)"

lassign [vt_counts] cells slvt
if {$cells == 0} { stop "no standard cells with a threshold flavor" }

if {$level eq "dms_tile"} {
    lassign [core_utilization] percent area core
    verdict tile_utilization $percent $tile_utilization_pct % \
        [format "%.0f um2 of cells in %.0f um2 of core" $area $core]
    verdict tile_slvt_share [expr {100.0 * $slvt / $cells}] $slvt_pct % "$slvt of $cells cells"

    if {[info exists ::env(TARGET_COUNTS)]} {
        set file [open $::env(TARGET_COUNTS) w]
        puts $file "cells $cells slvt $slvt database $::env(TARGET_DB)"
        close $file
    }
} else {
    set fences [fence_utilization]
    if {[llength $fences] < 3} { stop "[llength $fences] fenced regions, expected hub, west_stage and collector" }
    foreach fence $fences {
        lassign $fence name percent area region
        verdict "fence_${name}_utilization" $percent $fence_utilization_pct % \
            [format "%.0f um2 of cells in %.0f um2" $area $region]
    }

    set channels [tile_channels]
    if {[llength $channels] != 7} { stop "[llength $channels] channels between tiles, expected 6 and the spine" }
    set widest [lindex [lsort -real -index 1 $channels] end]
    verdict tile_channel_width [lindex $widest 1] $channel_um um "widest: [lindex $widest 0]; all: [join [lmap channel $channels {format %.2f [lindex $channel 1]}] {, }]"

    verdict top_slvt_share [expr {100.0 * $slvt / $cells}] $slvt_pct % "$slvt of $cells cells of the top's own"

    # Every tile copy counts with the tile's own cells.
    if {![info exists ::env(TARGET_TILE_COUNTS)] || ![file isfile $::env(TARGET_TILE_COUNTS)]} {
        stop "no tile counts (TARGET_TILE_COUNTS): run the tile's targets first"
    }
    set file [open $::env(TARGET_TILE_COUNTS)]
    set counts [read $file]
    close $file
    if {![regexp {^cells (\d+) slvt (\d+)} $counts -> tile_cells tile_slvt]} {
        stop "$::env(TARGET_TILE_COUNTS) is not a tile count"
    }
    set copies [llength [concat {*}[lmap {row tiles} [tile_rows] {set tiles}]]]
    set all_cells [expr {$cells + $copies * $tile_cells}]
    set all_slvt  [expr {$slvt + $copies * $tile_slvt}]
    verdict total_slvt_share [expr {100.0 * $all_slvt / $all_cells}] $slvt_pct % \
        "$all_slvt of $all_cells cells, with $copies tile copies"
}

if {$::misses} {
    puts "TARGETS MISSED: $::misses"
    exit 1
}
puts "TARGETS MET"
