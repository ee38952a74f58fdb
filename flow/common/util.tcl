# ----------------------------------------------------------------------
# util.tcl    Shared procedures of the flow stages
# ----------------------------------------------------------------------

# Read an SDC and stop on any name that matches nothing, which OpenSTA
# reports only as a warning.
proc read_constraints {path} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 [list source $path]} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$path: $message"
    }
    set misses [regexp -all -inline -line {^.*STA-0\d+.*not found.*$} $text]
    if {[llength $misses]} {
        utl::error FLW 2 "$path matches nothing in [llength $misses] place(s):\n[join $misses \n]"
    }
}

# Standard-cell area in um2, taps, fill and decap aside.
proc cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Counts by cell class and threshold flavor, for the stage reports.
proc cell_counts {} {
    set counts [dict create total 0 flops 0 clock_gates 0 taps 0 LVT 0 RVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
            continue
        }
        if {[$master getType] ne "CORE"} continue
        dict incr counts total
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[regexp {^ICG} $name]} { dict incr counts clock_gates }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr counts ${vt}VT }
    }
    return $counts
}

proc report_cells {stage} {
    set counts [cell_counts]
    set total [dict get $counts total]
    puts "FIGURE ${stage}_cells       $total"
    puts "FIGURE ${stage}_flops       [dict get $counts flops]"
    puts "FIGURE ${stage}_clock_gates [dict get $counts clock_gates]"
    puts "FIGURE ${stage}_taps        [dict get $counts taps]"
    puts [format "FIGURE ${stage}_cell_area   %.1f" [cell_area]]
    foreach vt {LVT RVT SLVT} {
        puts [format "FIGURE ${stage}_%-4s_pct  %.1f" $vt [expr {100.0 * [dict get $counts $vt] / max(1, $total)}]]
    }
}
