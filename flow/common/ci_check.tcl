# ----------------------------------------------------------------------
# ci_check.tcl    Constraint, macro and supply checks for CI
# ----------------------------------------------------------------------

# Each check counts its faults and prints them. The caller ends with
# ci_verdict, which fails the run when any was found.
set ::ci_faults 0

proc ci_fault {check message} {
    incr ::ci_faults
    puts "CI-FAIL $check: $message"
}

# ======================================================================
# Timing constraints
# ======================================================================

proc ci_check_constraints {mode} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} { ci_fault "constraints/$mode" [string trim $line] }
    }
}

# ======================================================================
# Macros
# ======================================================================

# A macro must be placed and fixed, lie inside the die on the
# manufacturing grid, stand in an upright or mirrored orientation and
# overlap no other macro. The die and not the core bounds it, because the
# top's south row stands on the die's edge, below the first cell row.
proc ci_check_macros {} {
    set block [ord::get_db_block]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set die   [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            ci_fault macros "$name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            ci_fault macros "$name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            ci_fault macros "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            ci_fault macros "$name is rotated ([$inst getOrient])"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                ci_fault macros "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ======================================================================
# Supplies
# ======================================================================

# Before legalization the cells stand off the rows, so the grid itself is
# checked (-floorplanning) and each cell's supply pins by connection.
proc ci_check_supplies {nets {legalized 0}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    ci_fault supplies "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
            }
        }
    }
    if {$open > 10} { ci_fault supplies "[expr {$open - 10}] more supply pins unconnected" }

    foreach net $nets {
        set options [expr {$legalized ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            ci_fault supplies "$net: $message"
        }
    }
}

proc ci_verdict {} {
    if {$::ci_faults} {
        utl::error FLW 30 "CI check found $::ci_faults fault(s)"
    }
    puts "CI-PASS"
}
