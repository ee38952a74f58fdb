# ----------------------------------------------------------------------
# fences.tcl    Fence membership of cells added by repair
# ----------------------------------------------------------------------

# Buffers from repair and the clock tree join no fence. Each new cell
# goes to the nearest fence that stays under 80% with it, unless a
# repeater strip or an SRAM pin channel is nearer, so that legalization
# never carries it far from where repair put it. The limit keeps the
# narrow pass-through strip from filling with clock buffers.
set ::fence_limit 0.80

proc distance_to_box {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {hypot($dx, $dy)}]
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc claim_new_cells {} {
    set block  [ord::get_db_block]
    set strips [concat [[odb::dbStringProperty_find $block repeater_strips] getValue] \
        [[odb::dbStringProperty_find $block pin_channels] getValue]]

    # Area and fill of each fence
    foreach region [$block getRegions] {
        set area 0.0
        foreach rect [$region getBoundaries] {
            set area [expr {$area + [ord::dbu_to_microns [expr {[$rect xMax] - [$rect xMin]}]] \
                * [ord::dbu_to_microns [expr {[$rect yMax] - [$rect yMin]}]]}]
        }
        set capacity($region) $area
        set used($region) 0.0
    }
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL"} continue
        set region [$group getRegion]
        set used($region) [expr {$used($region) + [inst_area $inst]}]
    }

    set end_cap [ord::dbu_to_microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
    set claimed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        # A strip whose rows, between their end caps, are narrower than the
        # cell cannot take it (the clock tree's 1.51 um dummy inverter
        # clkload17 beside a 1.62 um channel strip in top run 8).
        set width [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] + 2 * $end_cap}]
        set candidates {}
        foreach strip $strips {
            if {[lindex $strip 2] - [lindex $strip 0] < $width} continue
            lappend candidates [list [distance_to_box $x $y $strip] strip]
        }
        foreach region [$block getRegions] {
            foreach rect [$region getBoundaries] {
                set fence [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}]
                lappend candidates [list [distance_to_box $x $y $fence] $region]
            }
        }
        set area [inst_area $inst]
        foreach candidate [lsort -real -index 0 $candidates] {
            set target [lindex $candidate 1]
            if {$target eq "strip"} break
            if {$used($target) + $area <= $::fence_limit * $capacity($target)} {
                [$target getGroups] addInst $inst
                set used($target) [expr {$used($target) + $area}]
                incr claimed
                break
            }
        }
    }
    puts "claimed $claimed new cells for the fences"
}
