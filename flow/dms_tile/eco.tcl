# ----------------------------------------------------------------------
# eco.tcl    Timing and electrical ECO on the routed tile
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl

load_tile $tile_dir/5_2_route.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
file mkdir $tile_dir/eco

# ======================================================================
# Extracted timing
# ======================================================================

# Each corner reads the SPEF on its own. Read once for both, the fast
# corner's hold came out several ps away from sign-off's.
proc annotate {name} {
    global platform tile_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $tile_dir/eco/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $tile_dir/eco/$name.spef
    }
}

proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "FIGURE eco_%s_setup_%s_ps %.1f" $label $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts [format "FIGURE eco_%s_hold_%s_ps  %.1f" $label $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

annotate before
set ::clock_tree_built 1
read_constraints $::env(TILE_FUNC_SDC)
report_slack before

# ======================================================================
# Edits
# ======================================================================

# Every cell's master and place before the edits, to find what changed
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The router takes up the guides of the global route stage from the
# database, and routes only the nets that the edits touch.
global_route -start_incremental

# Port buffers: a port whose net also reaches a cell other than a buffer
# or an inverter gets a buffer of its own.
proc is_buffer {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "core_clk"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![is_buffer [$iterm getInst]]} { set bare 1 }
    }
    if {!$bare} continue
    puts "eco: port [$bterm getName] gets a buffer"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name eco_port_[incr port_buffers]
}
puts "FIGURE eco_port_buffers $port_buffers"

# Setup: threshold swaps only, which keep every cell's footprint and
# wiring.
repair_timing -setup -setup_margin 8 -skip_buffer_removal -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_size_down

# Hold: a BUFx2 (about 15 ps at FF, 40 ps at SS) in front of every
# endpoint that has less than the margin at either corner and enough
# setup slack at SS to pay for it. The margin is what flat timing loses
# inside a block (4 to 6 ps) and what the new routing can move. repair_timing's hold pass reported such a miss mended
# without a change on the SPEF-annotated tile, so the buffers are placed
# here by slack.
set hold_margin   8.0
set buffer_delay  {fast 15.0 slow 40.0}
set hold_buffers  0

# The endpoints are listed before the first edit, which invalidates the
# timer's paths.
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach miss $misses {
    lassign $miss name slack
    set pin   [get_pins $name]
    set count [expr {int(ceil(($hold_margin - $slack) / [dict get $buffer_delay fast]))}]
    set setup [get_property $pin slack_max]
    if {$setup < $count * [dict get $buffer_delay slow] + 10.0} {
        puts [format "eco: %s keeps its hold miss, setup slack %.1f ps" $name $setup]
        continue
    }
    puts [format "eco: %s hold %.1f ps, setup %.1f ps, %d buffer(s)" $name $slack $setup $count]
    for {set k 0} {$k < $count} {incr k} {
        set net [get_nets -of_objects $pin]
        incr hold_buffers
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin \
            -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    }
}
puts "FIGURE eco_hold_buffers $hold_buffers"

# Unchanged cells are locked, so that the legalizer moves only the new
# and resized ones.
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
puts "FIGURE eco_changed_cells [llength $changed]"

if {[llength $changed]} {
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    global_route -end_incremental -verbose -congestion_report_file $tile_dir/eco/congestion.rpt

    # On a routed database this detailed_route routes every net again
    # over the old wires (560,000 markers at 60% of its first pass), so
    # every signal wire is removed and the tile is routed afresh along the
    # guides. A fresh global route instead left one overflow on M3.
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "FIGURE eco_unrouted_nets $count"

    global_connect
    detailed_route -output_drc $tile_dir/reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    check_placement -verbose
    check_antennas -report_file $tile_dir/reports/5_3_eco_antenna.rpt

    # Extraction drops the router's patches, so the database is written
    # first.
    write_db $tile_dir/5_3_eco.odb
    annotate after
    report_slack after
} else {
    write_db $tile_dir/5_3_eco.odb
}
