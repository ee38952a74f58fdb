# ----------------------------------------------------------------------
# fences.tcl    Fence membership of cells added by repair
# ----------------------------------------------------------------------

# Buffers from repair join no fence. Each new cell goes to the fence
# nearest to it, unless a repeater strip or an SRAM pin channel is nearer,
# so that legalization never carries it far from where repair put it.
proc distance_to_box {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {hypot($dx, $dy)}]
}

proc claim_new_cells {} {
    set block  [ord::get_db_block]
    set strips [concat [[odb::dbStringProperty_find $block repeater_strips] getValue] \
        [[odb::dbStringProperty_find $block pin_channels] getValue]]
    set claimed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set best [lindex [lsort -real -index 0 [lmap strip $strips {list [distance_to_box $x $y $strip] strip}]] 0]
        foreach region [$block getRegions] {
            foreach rect [$region getBoundaries] {
                set fence [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}]
                set distance [distance_to_box $x $y $fence]
                if {$distance < [lindex $best 0]} { set best [list $distance $region] }
            }
        }
        if {[lindex $best 1] ne "strip"} {
            [[lindex $best 1] getGroups] addInst $inst
            incr claimed
        }
    }
    puts "claimed $claimed new cells for the fences"
}
