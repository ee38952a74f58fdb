# ----------------------------------------------------------------------
# scan_swap.tcl    Swap plain flops for scan flops
# ----------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and threshold flavor,
# with SE on the enable net and SI left open for scan_stitch. Instances
# that match a pattern in skip (synchronizer first stages) stay plain.
# Any other sequential cell stops the flow, because it would stay off the
# chains.
proc scan_swap {enable_port {skip {}}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set enable_term [$block findBTerm $enable_port]
    if {$enable_term eq "NULL"} {
        utl::error FLW 10 "scan_swap: no port $enable_port"
    }
    set enable [$enable_term getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        $enable_term connect $enable
    }

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} continue
        if {[string match ICG* [$master getName]]} continue
        set name [$inst getName]

        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern $name]} { set skipped 1 }
        }
        if {$skipped} {
            incr kept
            continue
        }

        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
            utl::error FLW 11 "scan_swap: $name is a [$master getName], which has no scan twin"
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            utl::error FLW 12 "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor"
        }

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    utl::info FLW 13 "scan_swap: $swapped flops swapped, $kept kept plain"
    return $swapped
}
