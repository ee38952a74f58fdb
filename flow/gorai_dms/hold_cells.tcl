# ----------------------------------------------------------------------
# hold_cells.tcl    Delay cells on scan inputs and on input-port paths
# ----------------------------------------------------------------------

# Sourced by cts.tcl ahead of repair_timing -hold, and by grt.tcl.
#
# After the tree, the top misses hold at FF on some 2,100 endpoints
# (fifth tree of top run 9): 1,258 scan inputs (SI, a flip-flop's output
# straight into the next one's) and the register inputs behind the data
# ports, which get no more than the clock's skew and derate to hold with.
# Built from buffers, repair needed over 4,500 of them and stopped at its
# limit (RSZ-0060). These paths have hundreds of picoseconds of setup
# slack at SS, so a delay cell (HB1xp67 to HB4xp67, which the platform
# bars from repair because they are three times slower at SS than at FF)
# serves them with one cell each. A cell goes in only where the slow
# corner's setup slack stays above hold_cell_setup_floor with it; every
# other miss is left to repair_timing.

# Paths from a tile's output take their cell on that tile's own branch,
# at the first pin after the tile's pin, not at the endpoint: the
# collector's band_data registers take all eight tiles' results through
# one mux, and top run 9's repair put its hold buffers at their D pins,
# where they served the near tiles and cost the far tile 0 142 ps of its
# setup at SS (-148.9 ps at sign-off).
#
# A stage may set hold_cell_rounds, hold_cell_parasitics (the
# estimate_parasitics option) and hold_cell_all (1: register-to-register
# misses take a cell too, where setup allows) before sourcing this file.
set hold_cell_margin      5.0
set hold_cell_setup_floor 60.0
# A tile's result crosses up to 300 um to the collector, and its setup
# slack at SS fell by some 200 ps from placement estimates to extraction:
# two delay cells chosen against the floor of 60 ps left tile 7's branch
# at -140.7 ps (top run 10), where the HB2xp67 alone took 151.7 ps at SS
# against the 90 ps estimated here. A tile branch keeps more in hand.
set hold_cell_tile_floor  200.0
if {![info exists hold_cell_rounds]}     { set hold_cell_rounds 3 }
if {![info exists hold_cell_parasitics]} { set hold_cell_parasitics -placement }
if {![info exists hold_cell_all]}        { set hold_cell_all 0 }

# The first pin after a tile's output on a path, or "" for a path that
# does not leave a tile
proc hold_cell_tile_branch {path} {
    set after 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$after} { return [get_full_name $pin] }
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match dms_tile* [[$inst getMaster] getName]]} { set after 1 }
    }
    return ""
}

# Delay of each cell at FF and SS (ps), as first estimates; each round
# then measures the hold it actually gave.
set hold_cells {
    HB1xp67_ASAP7_75t_R {fast 18 slow 50}
    HB2xp67_ASAP7_75t_R {fast 30 slow 90}
    HB3xp67_ASAP7_75t_R {fast 45 slow 140}
    HB4xp67_ASAP7_75t_R {fast 60 slow 190}
}

proc hold_cell_for {need} {
    foreach {cell delays} $::hold_cells {
        if {[dict get $delays fast] >= $need} { return $cell }
    }
    return HB4xp67_ASAP7_75t_R
}

set hold_cell_count 0
for {set round 1} {$round <= $hold_cell_rounds} {incr round} {
    estimate_parasitics $hold_cell_parasitics
    set added 0
    set skipped 0

    # Paths are read first and the netlist changed after, since a path
    # does not survive an edit.
    set misses {}
    set done {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50000 \
                      -endpoint_path_count 1 -slack_max $hold_cell_margin] {
        set pin [get_property $path endpoint]
        if {$pin eq "NULL" || [$pin is_top_level_port]} continue
        set name [get_full_name $pin]
        if {[dict exists $done $name]} continue
        dict set done $name 1
        set start [get_property $path startpoint]
        set scan_input [string match */SI $name]
        set from_port [expr {$start ne "NULL" && [$start is_top_level_port]}]
        set branch [hold_cell_tile_branch $path]
        set floor $hold_cell_setup_floor
        if {$branch ne ""} {
            # One cell a tile branch a round
            if {[dict exists $done $branch]} continue
            dict set done $branch 1
            set name $branch
            set floor $hold_cell_tile_floor
        } elseif {!$scan_input && !$from_port && !$hold_cell_all} {
            continue
        }
        lappend misses [list $name [expr {$hold_cell_margin - [get_property $path slack]}] $floor]
    }
    foreach miss $misses {
        lassign $miss name need floor
        set pin [get_pins $name]
        set cell [hold_cell_for $need]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup - [dict get $hold_cells $cell slow] < $floor} {
            incr skipped
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        set inst [$db_pin getInst]
        set cell_name hold_cell_[incr hold_cell_count]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $cell_name -net_name ${cell_name}_out
        # insert_buffer may number the name it is given; the new cell is
        # the load pin's driver.
        set buffer [[[$db_pin getNet] getFirstOutput] getInst]
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "hold cells, round $round: $added added, $skipped left to repair for their setup slack"
    if {!$added} break
}
estimate_parasitics $hold_cell_parasitics
