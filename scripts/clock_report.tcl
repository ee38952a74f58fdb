# ----------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and skew at the sinks
# ----------------------------------------------------------------------

# CLOCK_LEVEL (dms_tile or gorai_dms), CLOCK_DB and CLOCK_CORNER name the
# database and corner; the level's setup reads the libraries. Register
# sinks and macro clock pins are counted apart, since a tile's pin is
# meant to be early by the tile's own insertion delay.
set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

if {$level eq "dms_tile"} {
    set ::env(TILE_CORNERS) $corner
    source flow/dms_tile/setup.tcl
    load_tile $::env(CLOCK_DB)
    set sdc $::env(TILE_FUNC_SDC)
} else {
    set ::env(TOP_CORNERS) $corner
    source flow/gorai_dms/setup.tcl
    read_db $::env(CLOCK_DB)
    source $::platform/setRC.tcl
    set sdc $::env(TOP_FUNC_SDC)
}
set ::clock_tree_built 1
read_constraints $sdc

if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        utl::error FLW 20 "parasitics $::env(CLOCK_SPEF) not found"
    }
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ======================================================================
# Arrivals
# ======================================================================

# A root net that still reaches many sinks has no tree below it, and
# its arrivals would only measure one long wire.
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set root [[[ord::get_db_block] findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    set fanout [llength [$root getITerms]]
    if {$fanout > 50} {
        puts "CLOCK-FAIL $name: root net [$root getName] drives $fanout pins, no tree"
        incr failed
        continue
    }
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            puts "CLOCK-FAIL $name: no arrival at [get_full_name $pin]"
            incr failed
            continue
        }
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend macros [list [get_full_name $pin] $early $late]
        } else {
            lappend registers [list $early $late]
        }
    }
    if {![llength $registers]} {
        puts "CLOCK-FAIL $name: no register sinks"
        incr failed
        continue
    }

    set earliest [tcl::mathfunc::min {*}[lmap sink $registers {lindex $sink 0}]]
    set latest   [tcl::mathfunc::max {*}[lmap sink $registers {lindex $sink 1}]]
    set first_late [tcl::mathfunc::min {*}[lmap sink $registers {lindex $sink 1}]]
    if {$latest <= 0.0} {
        puts "CLOCK-FAIL $name: ideal clock, no tree"
        incr failed
        continue
    }
    puts [format "FIGURE %s_%s_%s_sinks          %d" $level $name $corner [llength $registers]]
    puts [format "FIGURE %s_%s_%s_insertion_min_ps %.1f" $level $name $corner $earliest]
    puts [format "FIGURE %s_%s_%s_insertion_max_ps %.1f" $level $name $corner $latest]
    puts [format "FIGURE %s_%s_%s_skew_ps          %.1f" $level $name $corner [expr {$latest - $first_late}]]
    foreach macro $macros {
        lassign $macro pin early late
        puts [format "MACRO %s %s %s early %.1f late %.1f ps" $name $corner $pin $early $late]
    }
}

if {$failed} {
    utl::error FLW 21 "$failed clock(s) or sink(s) could not be measured"
}
