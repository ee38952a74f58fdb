# ----------------------------------------------------------------------
# tile_trunk.tcl    Own core_clk trunk to the tiles' clock pins
# ----------------------------------------------------------------------

# Sourced by cts.tcl after the register tree is built, with the tiles'
# clock pins taken off it (tile_pins: list of dbITerm).
#
# A tile's view carries its own insertion delay (min and max clock tree
# path), so a tile's registers are clocked at its pin's arrival plus that
# delay. The tree builder put the tiles on one macro tree with the SRAMs
# and delayed every register branch to match it: in top run 8 the
# registers' clock arrived 1,019 to 1,501 ps after the port, the tiles'
# pins 763 to 1,001 ps, with three tiles 200 ps behind the other five.
#
# Here the register tree is built alone, and the tiles get a trunk of
# their own: a line of BUFx12 from the port along the spine, a BUFx12
# beside each tile's pin, and between them a chain of pad buffers that
# brings each pin to the registers' mean arrival less the tile's mean
# insertion delay, taken as the mean of the errors at the slow and the
# fast corner. If the trunk is later than that target, the register
# tree's root is padded instead.

set trunk_cell   BUFx12_ASAP7_75t_L
set trunk_step   60.0
set pad_rounds   4
set pad_window   4.0

# An SRAM's clock leads the registers' mean by this much: its inputs need
# 50 ps of hold at every corner, and its read data leaves 240 ps after
# the clock.
set sram_lead    30.0

# ======================================================================
# Trunk
# ======================================================================

set block [ord::get_db_block]
set trunk_count 0

set port     [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x   [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y   [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Tile pins by column, and the spine's middle between the two rows
set spine_low  0.0
set spine_high 1e30
set columns {}
foreach iterm $tile_pins {
    set tile [$iterm getInst]
    set box [$tile getBBox]
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {[$tile getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
    }
    dict lappend columns [format %.3f $x] $iterm
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set column_xs [lsort -real [dict keys $columns]]
puts [format "tile trunk: port at (%.1f, %.1f), spine at y %.1f, %d columns" $port_x $port_y $spine_y [llength $column_xs]]

# The trunk starts on the port's own net, beside the register tree's
# first buffer. A root buffer there for both stood at the nearest rows,
# in the SRAM pin channel 86 um from the port, and delayed every register
# by 94 ps at SS (fourth tree of top run 9).
set root_net $port_net

# From the port down to the spine, then east along it with a buffer at
# each tile column; each column's buffer drives a pad chain and a pin
# buffer for the tile above and the tile below.
set vertical_first [expr {$trunk_count + 1}]
set net [trunk_run tile_trunk $root_net $port_x $port_y $port_x $spine_y]
set vertical_last $trunk_count
set x $port_x
set pin_buffers {}
foreach column $column_xs {
    set net [trunk_run tile_trunk $net $x $spine_y $column $spine_y]
    set x $column
    foreach iterm [dict get $columns $column] {
        set tile [[$iterm getInst] getName]
        lassign [$iterm getAvgXY] found px py
        set name tile_clock_buffer_[string map {u_tile_ ""} $tile]
        set pin_net [trunk_buffer $trunk_cell $name $net [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
        $iterm connect $pin_net
        lappend pin_buffers [list $iterm $name tile]
    }
}

# SRAMs: a run of their own from the nearest buffer of the trunk's
# north-south leg, and a buffer beside the clock pin. Hung on the
# register tree's leaves, they were clocked 50 to 250 ps after the
# registers (top runs 8 and 9), because the leaves of the ungated
# registers nearest them lay up to 100 um away.
set sram_count 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found px py
    set px [ord::dbu_to_microns $px]
    set py [ord::dbu_to_microns $py]
    set best ""
    set best_distance 1e30
    for {set i $vertical_first} {$i <= $vertical_last} {incr i} {
        lassign [[$block findInst tile_trunk_$i] getLocation] bx by
        set distance [expr {abs([ord::dbu_to_microns $bx] - $px) + abs([ord::dbu_to_microns $by] - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $i
            set best_x [ord::dbu_to_microns $bx]
            set best_y [ord::dbu_to_microns $by]
        }
    }
    set name sram_clock_buffer_[incr sram_count]
    set from [[[$block findInst tile_trunk_$best] findITerm Y] getNet]
    set length [expr {abs($px - $best_x) + abs($py - $best_y)}]
    if {$length > $trunk_step} {
        set from [trunk_run sram_trunk_$sram_count $from $best_x $best_y $px $best_y]
        lassign [list $px $best_y] run_x run_y
    }
    set pin_net [trunk_buffer $trunk_cell $name $from $px $py]
    $iterm connect $pin_net
    lappend pin_buffers [list $iterm $name sram]
}
puts "tile trunk: [expr {$trunk_count + [llength $pin_buffers]}] buffers for [llength $tile_pins] tiles and $sram_count SRAMs"

# ======================================================================
# Balance
# ======================================================================

# Tile insertion delay of the rising edge from each corner's view: the
# mean of its min and max clock tree path (ps)
proc tile_insertion {corner} {
    set path $::env(TILE_LIB_[string toupper $corner])
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 30 "no $type rise value in $path"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Registers' mean arrival, and each macro pin's arrival midway between
# early and late, by corner (ps)
proc trunk_arrivals {} {
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set sum {}
    set count 0
    dict for {pin times} [dict get $latencies core_clk] {
        dict for {corner time} $times {
            dict set sum $corner [expr {([dict exists $sum $corner] ? [dict get $sum $corner] : 0.0) + 1e12 * $time}]
        }
        incr count
    }
    set means [dict map {corner total} $sum { expr {$total / $count} }]
    set pins {}
    foreach entry $::pin_buffers {
        set iterm [lindex $entry 0]
        set name [[$iterm getInst] getName]
        set vertex [lindex [[sta::find_pin $name/[[$iterm getMTerm] getName]] vertices] 0]
        set times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
        dict set pins $name [dict map {corner time} $times { expr {1e12 * $time} }]
    }
    return [list $means $pins]
}

# Error of each macro pin against its target at a corner: a tile's pin
# plus its insertion delay less the registers' mean; an SRAM's pin less
# the mean and its lead.
proc trunk_errors {arrivals corner} {
    lassign $arrivals means pins
    set errors {}
    foreach entry $::pin_buffers {
        lassign $entry iterm buffer kind
        set name [[$iterm getInst] getName]
        set offset [expr {$kind eq "tile" ? $::tile_insertion($corner) : $::sram_lead}]
        dict set errors $name [expr {[dict get $pins $name $corner] + $offset - [dict get $means $corner]}]
    }
    return $errors
}

# The mean of the two corners' errors, which the pads are chosen by
proc trunk_mid_errors {arrivals} {
    set errors {}
    foreach corner $::corners {
        dict for {name error} [trunk_errors $arrivals $corner] {
            dict set errors $name [expr {([dict exists $errors $name] ? [dict get $errors $name] : 0.0) \
                + $error / [llength $::corners]}]
        }
    }
    return $errors
}

proc trunk_report {arrivals title} {
    lassign $arrivals means pins
    puts "clock trunk, $title (tiles, then SRAMs):"
    foreach corner [dict keys $means] {
        set line [format "  %-5s register mean %6.1f ps, error" $corner [dict get $means $corner]]
        dict for {name error} [trunk_errors $arrivals $corner] { append line [format " %+.1f" $error] }
        puts $line
    }
}

foreach corner $corners { set tile_insertion($corner) [tile_insertion $corner] }
puts "tile insertion (mean of min and max):[join [lmap c $corners { format { %s %.1f ps} $c $::tile_insertion($c) }] ,]"

set arrivals [trunk_arrivals]
trunk_report $arrivals "as built"

# A trunk later than its target: the register tree's root is padded,
# which moves every register alike. Pad stages are counted from a first
# guess of 25 ps each and then from what each round measured.
set late [tcl::mathfunc::max {*}[dict values [trunk_mid_errors $arrivals]]]
if {$late > $pad_window} {
    set roots {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {![string match tile_trunk_* [[$iterm getInst] getName]]} { lappend roots $iterm }
    }
    set count [expr {int(ceil($late / 18.0))}]
    foreach iterm $roots { trunk_pad $iterm register_root $count }
    puts [format "tile trunk: %.1f ps late, %d pad buffers ahead of %d register tree roots" $late $count [llength $roots]]
    set arrivals [trunk_arrivals]
    trunk_report $arrivals "register root padded"
}

set stage_delay 20.0
set pad_counts {}
for {set round 1} {$round <= $pad_rounds} {incr round} {
    set errors [trunk_mid_errors $arrivals]
    set added 0
    foreach entry $pin_buffers {
        lassign $entry iterm buffer
        set name [[$iterm getInst] getName]
        set error [dict get $errors $name]
        if {$error > -$pad_window} continue
        set step [expr {[info exists measured($name)] ? $measured($name) : $stage_delay}]
        set count [expr {max(1, int(round(-$error / $step)))}]
        if {![info exists measured($name)]} { set count [expr {max(1, int(-$error / $step))}] }
        trunk_pad [[[ord::get_db_block] findInst $buffer] findITerm A] $buffer $count
        set before($name) [list $error $count]
        incr added $count
    }
    if {!$added} break
    set arrivals [trunk_arrivals]
    set errors [trunk_mid_errors $arrivals]
    foreach name [array names before] {
        lassign $before($name) error count
        set gained [expr {([dict get $errors $name] - $error) / $count}]
        if {$gained > 2.0} { set measured($name) $gained }
    }
    array unset before
    trunk_report $arrivals "pad round $round, $added buffers"
}
puts "tile trunk: [array size trunk_pads] pad chains, [tcl::mathop::+ 0 {*}[lmap k [array names trunk_pads] {set trunk_pads($k)}]] pad buffers"
