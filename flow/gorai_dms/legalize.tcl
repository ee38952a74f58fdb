# ----------------------------------------------------------------------
# legalize.tcl    Legalization that moves only new and resized cells
# ----------------------------------------------------------------------

# Sourced by the stages after the clock tree. remember_placement is
# called before an edit (repair, inserted cells), legalize_changed after
# it.
#
# After hold repair in the clock-tree stage of top run 9, the legalizer
# re-placed the hub's whole group: 11,359 of its cells moved 20 to 50 um,
# the average move was 13.2 um, HPWL rose 65%, and setup at SS fell from
# -169 ps to -1,433 ps. The legalizer refines a fenced group as a whole
# once any of its cells fails to find a site. Here every cell that the
# edit did not add or resize is held (FIRM) while the legalizer runs, so
# that only those cells take the free sites near where they stand.

proc remember_placement {} {
    array unset ::remembered_master
    foreach inst [[ord::get_db_block] getInsts] {
        set ::remembered_master([$inst getName]) [[$inst getMaster] getName]
    }
}

# The point of a box list nearest to a cell's centre, kept half a cell
# and one row inside the box
proc legalize_snap {inst boxes} {
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_distance -1
    foreach bx $boxes {
        lassign $bx x0 y0 x1 y1
        if {$x1 - $x0 < 2 * $width || $y1 - $y0 < $height} continue
        set sx [expr {min(max($x, $x0 + $width), $x1 - $width)}]
        set sy [expr {min(max($y, $y0 + $height / 2), $y1 - $height / 2)}]
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best [list $sx $sy]
        }
    }
    if {$best_distance <= 0} { return 0 }
    lassign $best sx sy
    $inst setLocation [expr {$sx - $width / 2}] [expr {$sy - $height / 2}]
    return $best_distance
}

# A new cell can stand far from any row of its fence: repair put hold
# buffers of the tiles' result paths over the tiles, up to 41 um from the
# collector's stripes (1,835 fenced cells outside their fence in the
# clock-tree stage of top run 9). The legalizer places a fence's cells
# all or nothing, and one that finds no site within its search window
# sends the whole fence to a brick placer. Each new or resized cell is
# first moved to the nearest point of its fence, or, outside the fences,
# of a repeater strip or an SRAM pin channel.
proc legalize_bring_in {insts} {
    set block [ord::get_db_block]
    set strips {}
    foreach property {repeater_strips pin_channels} {
        foreach box [[odb::dbStringProperty_find $block $property] getValue] {
            lappend strips [lmap v $box {expr {round($v * 1000)}}]
        }
    }
    set moved 0
    set farthest 0
    foreach inst $insts {
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set boxes [lmap r [[$group getRegion] getBoundaries] {list [$r xMin] [$r yMin] [$r xMax] [$r yMax]}]
        } else {
            set boxes $strips
        }
        set distance [legalize_snap $inst $boxes]
        if {$distance > 0} {
            incr moved
            set farthest [expr {max($farthest, $distance)}]
        }
    }
    puts [format "brought %d cells into their fences or strips, the farthest from %.1f um" $moved [ord::dbu_to_microns $farthest]]
}

proc legalize_changed {max_displacement failed_db} {
    set held {}
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[info exists ::remembered_master($name)] && $::remembered_master($name) eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        } else {
            lappend free $inst
        }
    }
    puts "legalizing [llength $free] new or resized cells, [llength $held] held"
    legalize_bring_in $free
    set failed [catch {detailed_placement -max_displacement $max_displacement} message]
    foreach inst $held { $inst setPlacementStatus PLACED }
    if {$failed} {
        write_db $failed_db
        error $message
    }
}
