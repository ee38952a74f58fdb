# ----------------------------------------------------------------------
# gate_balance.tcl    Clock arrival balance across the clock gates
# ----------------------------------------------------------------------

# Sourced by cts.tcl after the register tree is built.
#
# The tree builder takes the clock gates as the sinks of one tree and the
# ungated flip-flops as those of another, and balances the two at the
# gates' clock pins, not at the flip-flops behind them. In the first tree
# of top run 9 the gated flip-flops' clock arrived 880 to 1,072 ps after
# the port at SS (mean 965), and the ungated ones at a mean of 1,066 ps;
# hold at FF read -209 ps.
#
# Each clock gate's flip-flops form a group, and the ungated flip-flops
# of a clock one more. A group that is early against the target gets a
# chain of pad buffers ahead of its gate's clock pin; the ungated group,
# if late, gives up delay buffers of the tree builder's chain ahead of
# its root. The target is the arrival below which gate_percentile of the
# flip-flops lie, so that the few latest groups set no pace. Decisions
# take the mean of the slow and the fast corner ("mid"), since a branch's
# wire delay scales less between corners than its buffers; a pad buffer
# gives about 25 ps at SS and 14 ps at FF.

set gate_window     10.0
set gate_percentile 0.90
set gate_rounds     3

# The clock gate that a clock pin sits behind, or root:CLOCK; in leaf
# mode, the buffer that drives the pin (fixed:NAME for another driver)
proc gate_of {iterm clock {mode gate}} {
    set net [$iterm getNet]
    if {$mode eq "leaf"} {
        set driver [[$net getFirstOutput] getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]]} { return [$driver getName] }
        return fixed:[$driver getName]
    }
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return root:$clock
}

# {group {count N slow S fast F}}: mean arrival of each group (ps)
proc gate_groups {{mode gate}} {
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set sums {}
    foreach clock {core_clk cfg_clk} {
        if {![dict exists $latencies $clock]} continue
        dict for {pin times} [dict get $latencies $clock] {
            set iterm [sta::sta_to_db_pin $pin]
            set group [gate_of $iterm $clock $mode]
            dict incr counts $group
            dict set clock_of $group $clock
            dict for {corner time} $times {
                set key [list $group $corner]
                dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + 1e12 * $time}]
            }
        }
    }
    set groups {}
    dict for {group count} $counts {
        dict set groups $group count $count
        dict set groups $group clock [dict get $clock_of $group]
        set mid 0.0
        foreach corner $::corners {
            dict set groups $group $corner [expr {[dict get $sums [list $group $corner]] / $count}]
            set mid [expr {$mid + [dict get $groups $group $corner] / [llength $::corners]}]
        }
        dict set groups $group mid $mid
    }
    return $groups
}

# Arrival below which the given share of a clock's flip-flops lie, by
# their group's mean, at a corner
proc gate_target {groups clock corner} {
    set entries {}
    set total 0
    dict for {group data} $groups {
        if {[dict get $data clock] ne $clock} continue
        lappend entries [list [dict get $data $corner] [dict get $data count]]
        incr total [dict get $data count]
    }
    set seen 0
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry time count
        incr seen $count
        if {$seen >= $::gate_percentile * $total} { return $time }
    }
    return [lindex [lsort -real -index 0 $entries] end 0]
}

proc gate_report {groups title} {
    puts "gate balance, $title:"
    foreach clock {core_clk cfg_clk} {
        foreach corner $::corners {
            set target [gate_target $groups $clock $corner]
            set low 1e30
            set high -1e30
            set sum 0.0
            set total 0
            dict for {group data} $groups {
                if {[dict get $data clock] ne $clock} continue
                set time [dict get $data $corner]
                set low [expr {min($low, $time)}]
                set high [expr {max($high, $time)}]
                set sum [expr {$sum + $time * [dict get $data count]}]
                incr total [dict get $data count]
            }
            set ungated [expr {[dict exists $groups root:$clock] ? [format %.1f [dict get $groups root:$clock $corner]] : "none"}]
            puts [format "  %-8s %-5s group means %7.1f to %7.1f ps, mean %7.1f, target %7.1f, ungated %s" \
                $clock $corner $low $high [expr {$sum / $total}] $target $ungated]
        }
    }
}

# Removes a buffer and joins its output's loads to its input net
proc gate_unbuffer {inst} {
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set sinks [lsearch -all -inline -not -exact [$out getITerms] [$inst findITerm Y]]
    odb::dbInst_destroy $inst
    foreach sink $sinks { $sink connect $in }
    odb::dbNet_destroy $out
}

# The tree builder's delay buffers ahead of the ungated flip-flops' root
# buffer (clkbuf_regs_*), nearest the root first
proc gate_root_delays {clock} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_regs_*_$clock [$inst getName]]} continue
        set chain {}
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set buffer [$driver getInst]
            if {![string match delaybuf_* [$buffer getName]]} break
            if {[llength [$net getITerms]] != 2} break
            set chain [linsert $chain 0 $buffer]
            set net [[$buffer findITerm A] getNet]
        }
        return $chain
    }
    return {}
}

set groups [gate_groups]
gate_report $groups "as built"
set gate_pads 0
set gate_removed 0
for {set round 1} {$round <= $gate_rounds} {incr round} {
    set changed 0
    foreach clock {core_clk cfg_clk} {
        set target [gate_target $groups $clock mid]

        # The ungated group, when late, loses delay buffers (about 24 ps
        # each at SS).
        if {[dict exists $groups root:$clock]} {
            set late [expr {[dict get $groups root:$clock mid] - $target}]
            if {$late > $gate_window} {
                set chain [gate_root_delays $clock]
                set count [expr {min([llength $chain], int(round($late / 19.0)))}]
                foreach buffer [lrange $chain 0 [expr {$count - 1}]] { gate_unbuffer $buffer }
                incr gate_removed $count
                incr changed $count
            }
        }

        # Early gated groups get pads ahead of the gate (about 25 ps each
        # at SS).
        dict for {group data} $groups {
            if {[dict get $data clock] ne $clock || [regexp {^(root|fixed):} $group]} continue
            set early [expr {$target - [dict get $data mid]}]
            if {$early < $gate_window} continue
            set count [expr {max(1, int(round($early / 20.0)))}]
            set iterm [[[ord::get_db_block] findInst $group] findITerm CLK]
            trunk_pad $iterm gate_[incr ::gate_chain] $count
            incr gate_pads $count
            incr changed $count
        }
    }
    if {!$changed} break
    set groups [gate_groups]
    gate_report $groups "round $round"
}
puts "gate balance: $gate_pads pad buffers added, $gate_removed delay buffers removed"

# Leaves: within a gate's branch the tree builder's leaves still differ
# by their wires (a BUFx8 leaf driver took 116 ps at FF in the first
# tree of top run 9). Each early leaf buffer gets pads ahead of it, one
# leaf net at a time, against the same percentile.
set leaf_pads 0
for {set round 1} {$round <= 2} {incr round} {
    set leaves [gate_groups leaf]
    set changed 0
    foreach clock {core_clk cfg_clk} {
        set target [gate_target $leaves $clock mid]
        dict for {leaf data} $leaves {
            if {[dict get $data clock] ne $clock || [regexp {^(root|fixed):} $leaf]} continue
            set early [expr {$target - [dict get $data mid]}]
            if {$early < $gate_window} continue
            set count [expr {max(1, int(round($early / 20.0)))}]
            trunk_pad [[[ord::get_db_block] findInst $leaf] findITerm A] leaf_[incr ::leaf_chain] $count
            incr leaf_pads $count
            incr changed $count
        }
    }
    if {!$changed} break
}
set groups [gate_groups]
gate_report $groups "leaves padded"
puts "leaf balance: $leaf_pads pad buffers added"
