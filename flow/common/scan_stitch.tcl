# ----------------------------------------------------------------------
# scan_stitch.tcl    Stitch scan chains by placed location
# ----------------------------------------------------------------------

# Order a list of {x y inst} in a U: down the west half in bands that
# alternate direction, then up the east half, so that a chain starts and
# ends at the same edge.
proc scan_order_u {flops band} {
    set xs [lsort -real [lmap flop $flops { lindex $flop 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        if {[lindex $flop 0] < $middle} { lappend west $flop } else { lappend east $flop }
    }

    set order {}
    foreach {half descending} [list $west 1 $east 0] {
        set bands {}
        foreach flop $half {
            dict lappend bands [expr {int(floor([lindex $flop 1] / $band))}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$descending} { set keys [lreverse $keys] }
        set westward [expr {!$descending}]
        foreach key $keys {
            set row [lsort -real -index 0 [dict get $bands $key]]
            if {$westward} { set row [lreverse $row] }
            lappend order {*}$row
            set westward [expr {!$westward}]
        }
    }
    return $order
}

# Split the scan flops into equal chains by x, west to east, and stitch
# chain i from port scan_in[i] to port scan_out[i]. SDFH has only QN, so
# each link inverts. The RTL drives the scan outputs from tie cells,
# which are removed here.
proc scan_stitch {chains in_format out_format {band 2.16}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {![$inst isPlaced]} {
            utl::error FLW 20 "scan_stitch: [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    }
    set flops [lsort -real -index 0 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set order [scan_order_u [lrange $flops $first $last] $band]

        set in_term  [$block findBTerm [format $in_format $chain]]
        set out_term [$block findBTerm [format $out_format $chain]]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            utl::error FLW 21 "scan_stitch: no port [format $in_format $chain] or [format $out_format $chain]"
        }

        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in_term getName]]
            $in_term connect $previous
        }
        foreach flop $order {
            set inst [lindex $flop 2]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The scan output keeps its port net, which takes over the last
        # flop's loads.
        set out_net [$out_term getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block [$out_term getName]]
            $out_term connect $out_net
        }
        scan_remove_ties $out_net
        if {[llength [$previous getBTerms]]} {
            utl::error FLW 23 "scan_stitch: [$previous getName] already drives a port"
        }
        foreach iterm [$previous getITerms] {
            $iterm disconnect
            $iterm connect $out_net
        }
        odb::dbNet_destroy $previous
        utl::info FLW 22 "scan_stitch: chain $chain has [llength $order] flops"
    }
}

# Remove the constant logic that drove a scan output: every cell whose
# outputs are left without a load, back to the tie cell.
proc scan_remove_ties {port_net} {
    set net $port_net
    while {$net ne "NULL"} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 && $net ne $port_net} return
        set next "NULL"
        if {$driver ne "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        if {$net ne $port_net} { odb::dbNet_destroy $net }
        set net $next
    }
}
