# ----------------------------------------------------------------------
# scan_enable_report.tcl    Shift-mode slack of the scan_en net
# ----------------------------------------------------------------------
# Usage: SCAN_EN_DB=X.odb [SCAN_EN_SPEF=X.spef] TOP_DIR=... TILE_LEF=... \
#        TILE_LIB_SLOW=... TILE_LIB_FAST=... openroad -exit scripts/scan_enable_report.tcl

source flow/gorai_dms/setup.tcl

read_db $::env(SCAN_EN_DB)
set_top_wire_rc
if {[info exists ::env(SCAN_EN_SPEF)]} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SCAN_EN_SPEF) }
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SHIFT_SDC)

# Endpoints reached from scan_en, by kind, with their worst hold and
# setup slack at each corner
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
            set slack [sta::time_sta_ui [get_property $path slack]]
            if {![dict exists $kinds $kind]} { dict set kinds $kind [list 0 1e9 0 ""] }
            lassign [dict get $kinds $kind] count worst under worst_pin
            incr count
            if {$slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
            if {$slack < 0} { incr under }
            dict set kinds $kind [list $count $worst $under $worst_pin]
        }
        dict for {kind figures} $kinds {
            lassign $figures count worst under worst_pin
            puts [format "SCAN_EN %-5s %-4s %-10s endpoints %6d  worst %8.1f ps  negative %5d  at %s" \
                $corner [expr {$delay eq "min" ? "hold" : "setup"}] $kind $count $worst $under $worst_pin]
        }
    }
}
