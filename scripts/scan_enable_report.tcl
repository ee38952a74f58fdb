# ----------------------------------------------------------------------
# scan_enable_report.tcl    Shift-mode slack of the scan_en net
# ----------------------------------------------------------------------
# Usage: SCAN_EN_LEVEL=gorai_dms SCAN_EN_DB=X.odb [SCAN_EN_SPEF_slow=SS.spef
#        SCAN_EN_SPEF_fast=FF.spef] TOP_DIR=... TILE_LEF=... TILE_LIB_SLOW=...
#        TILE_LIB_FAST=... openroad -exit scripts/scan_enable_report.tcl
#        SCAN_EN_LEVEL=dms_tile with TILE_DIR=... for the tile

if {$::env(SCAN_EN_LEVEL) eq "dms_tile"} {
    set ::env(TILE_CORNERS) {slow fast}
    source flow/dms_tile/setup.tcl
    load_tile $::env(SCAN_EN_DB)
    set shift_sdc $::env(TILE_SHIFT_SDC)
} else {
    source flow/gorai_dms/setup.tcl
    read_db $::env(SCAN_EN_DB)
    set_top_wire_rc
    set shift_sdc $::env(TOP_SHIFT_SDC)
}
if {[info exists ::env(SCAN_EN_SPEF_slow)]} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SCAN_EN_SPEF_$corner) }
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $shift_sdc

# Endpoints reached from scan_en, by kind, with their worst hold and
# setup slack at each corner, and how many are negative or under the
# margin that the ECO gives paths from an input port
foreach corner {slow fast} {
    foreach delay {min max} {
        set kinds {}
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path endpoint]
            set cell [[sta::sta_to_db_pin $pin] getInst]
            set master [[$cell getMaster] getName]
            set kind [expr {[string match SDF* $master] ? "scan flop" : \
                ([string match ICG* $master] ? "clock gate" : \
                ([string match dms_tile $master] ? "tile pin" : $master))}]
            set slack [get_property $path slack]
            if {![dict exists $kinds $kind]} { dict set kinds $kind [list 0 1e9 0 0 ""] }
            lassign [dict get $kinds $kind] count worst under close worst_pin
            incr count
            if {$slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
            if {$slack < 0} { incr under }
            if {$slack < 20.0} { incr close }
            dict set kinds $kind [list $count $worst $under $close $worst_pin]
        }
        dict for {kind figures} $kinds {
            lassign $figures count worst under close worst_pin
            puts [format "SCAN_EN %-5s %-5s %-10s endpoints %5d  worst %7.1f ps  negative %4d  under 20 ps %4d  at %s" \
                $corner [expr {$delay eq "min" ? "hold" : "setup"}] $kind $count $worst $under $close $worst_pin]
        }
    }
}
