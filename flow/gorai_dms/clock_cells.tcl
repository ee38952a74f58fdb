# ----------------------------------------------------------------------
# clock_cells.tcl    Placing the clock stage's own buffers
# ----------------------------------------------------------------------

# Sourced by cts.tcl. Buffers of the tile trunk and the pad chains are
# put at a point with rows (a fence, a repeater strip or an SRAM pin
# channel) nearest to where they are wanted, and legalized with the rest.

set pad_cell BUFx4_ASAP7_75t_L

proc trunk_um {value} { return [expr {round($value * 1000)}] }

# Boxes with rows: fences, repeater strips and SRAM pin channels
proc trunk_open_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach rect [$region getBoundaries] {
            lappend boxes [lmap v [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $v}]
        }
    }
    foreach property {repeater_strips pin_channels} {
        foreach box [[odb::dbStringProperty_find $block $property] getValue] { lappend boxes $box }
    }
    return $boxes
}

# The point of an open box nearest to (x, y), one row inside its edge
proc trunk_snap {x y} {
    set best_distance 1e30
    set best [list $x $y]
    foreach box $::trunk_boxes {
        lassign $box x0 y0 x1 y1
        set margin_x [expr {min(1.5, ($x1 - $x0) / 2)}]
        set margin_y [expr {min(0.3, ($y1 - $y0) / 2)}]
        set sx [expr {min(max($x, $x0 + $margin_x), $x1 - $margin_x)}]
        set sy [expr {min(max($y, $y0 + $margin_y), $y1 - $margin_y)}]
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $sx $sy]
        }
    }
    return $best
}

proc trunk_cell_at {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [trunk_snap $x $y] sx sy
    $inst setLocation [trunk_um $sx] [trunk_um $sy]
    $inst setPlacementStatus PLACED
    return $inst
}

# A buffer from net 'from' to a new net, at (x, y)
proc trunk_buffer {master name from x y} {
    set inst [trunk_cell_at $master $name $x $y]
    set out [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $out
    return $out
}

# Buffers every trunk_step along a straight run from (x0, y0) to (x1, y1),
# the last at (x1, y1); returns the net that leaves the last.
proc trunk_run {prefix from x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
    set net $from
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
        set net [trunk_buffer $::trunk_cell ${prefix}_[incr ::trunk_count] $net $x $y]
    }
    return $net
}

# A chain of count pad buffers ahead of an input pin, beside its cell
proc trunk_pad {iterm prefix count} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    for {set i 0} {$i < $count} {incr i} {
        set number [incr ::trunk_pads($prefix)]
        set from [$iterm getNet]
        $iterm disconnect
        set out [trunk_buffer $::pad_cell ${prefix}_pad_$number $from \
            [expr {$x - 1.0 - 0.6 * ($number % 6)}] [expr {$y + 0.27 * (($number / 6) % 3)}]]
        $iterm connect $out
    }
}

set trunk_boxes [trunk_open_boxes]
