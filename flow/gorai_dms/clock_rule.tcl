# ----------------------------------------------------------------------
# clock_rule.tcl    Double spacing on the clock trunk nets
# ----------------------------------------------------------------------

# Sourced by cts.tcl, grt.tcl and eco.tcl. The tree builder puts its
# double-spacing rule on part of its own tree only (169 of 2,269 clock
# nets on top run 15's tree), and none on the trunk that the flow builds
# itself: the tile trunk, the 60 um repeaters, the branch and port
# balance buffers. On top run 14's detailed route three of those nets,
# M6 legs beside the tiles' output bus, extracted at 0.21 to 0.26 fF/um
# against an estimate of 0.176, up to 91% of it coupling, and took the
# collector's output-gate registers 36 ps later than the rest at SS.
#
# Every clock net that drives a buffer, an inverter, a clock gate or a
# macro pin gets the rule: twice the layer's minimum spacing at its
# minimum width on M2 to M7. Trunk nets with a register tapped on them
# count too: on top run 16 the 60 um repeaters' nets net4951 and net4952
# each drove a collector register besides the next buffer, were left
# out, and carried the latest port leaf (+54.6 ps at SS). The leaf nets,
# which drive registers only, keep the default rule, for pin access.

proc clock_trunk_rule_get {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule ne "NULL"} { return $rule }
    set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
    set tech [ord::get_db_tech]
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
    return $rule
}

# 1 when no sink of the net is a macro or a buffer, inverter or clock
# gate that drives a load of its own (the tree builder's dummy loads,
# inverters with an open output, do not make a leaf net a trunk net)
proc clock_net_is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return 0 }
        if {![regexp {^(BUF|INV|ICG|HB)} [$master getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} { return 0 }
        }
    }
    return 1
}

# Puts the rule on every trunk net that has none; returns the count.
proc clock_trunk_rule {} {
    set rule [clock_trunk_rule_get]
    set count 0
    set length 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        if {[$net getNonDefaultRule] ne "NULL"} continue
        if {[clock_net_is_leaf $net]} continue
        $net setNonDefaultRule $rule
        set box [$net getTermBBox]
        set length [expr {$length + [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}]
        incr count
    }
    puts [format "clock trunk rule: %d nets, %.0f um of bounding boxes" $count $length]
    puts "FIGURE clock_trunk_rule_nets $count"
    return $count
}
