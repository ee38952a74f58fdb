# ----------------------------------------------------------------------
# port_balance.tcl    Clock arrival balance of core_clk port registers
# ----------------------------------------------------------------------

set balance_buffer  BUFx2_ASAP7_75t_R
set balance_rounds  6
set removal_passes  8
set early_limit     15.0
set late_limit      20.0

# Each register's place against the mean clock arrival of all
# registers, which the SDC's port budgets count from. Input ports come
# with no minimum delay, and an input register holds against the
# reference register's early arrival with its own late one, no common
# path credited between them: after top run 10's tree the stage-1
# pass-through registers stood 6 ps after the mean at FF and missed hold
# by 72 to 80 ps, and their hold buffers filled the hub's west edge to
# 90% of its area (2,973 of its 2,993 router violations). Input
# registers aim 15 ps ahead of the mean at FF, and 20 ps at SS, where
# their early limit then keeps them 12 ps inside the port-skew window of
# 47.3 ps (an aim of 30 ps let them stand 45 ps early). Output registers
# aim a few picoseconds after the mean.
set side_bias {
    input  {slow -20.0 fast -15.0}
    output {slow   5.0 fast   2.5}
    both   {slow   0.0 fast   0.0}
}

# A buffer goes in or comes out only where no port register below it
# would then pass a limit at either corner; each is taken as a pad's
# delay.
set buffer_step {slow 27.0 fast 15.0}

# ======================================================================
# Arrivals and port registers
# ======================================================================

# Early and late latency of the active edge, averaged as the SDC does
# when it picks its reference register, in ps by corner.
proc core_arrivals {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies core_clk]} { return {} }
    set arrival {}
    dict for {pin corners} [dict get $latencies core_clk] {
        set name [get_full_name $pin]
        set times [dict map {corner time} $corners { expr {1e12 * $time} }]
        if {[info exists ::route_correction] && [dict exists $::route_correction $name]} {
            set times [dict map {corner time} $times { expr {$time + [dict get $::route_correction $name $corner]} }]
        }
        dict set arrival $name $times
        set ::port_pin_object($name) $pin
    }
    return $arrival
}

# Registers whose data comes from an input other than a clock, or whose
# output reaches an output port. Arcs held off by case analysis
# (scan_en) are not followed.
proc port_registers {arrival} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk cfg_clk}} { lappend inputs $port }
    }
    set ports {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
        set clock_pin [get_full_name [$pin instance]]/CLK
        if {[dict exists $arrival $clock_pin]} { dict set ports $clock_pin input }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
        set clock_pin [get_full_name $pin]
        if {[dict exists $arrival $clock_pin]} {
            dict set ports $clock_pin [expr {[dict exists $ports $clock_pin] ? "both" : "output"}]
        }
    }
    return $ports
}

# ======================================================================
# Tree walking
# ======================================================================

proc leaf_driver {clock_pin} {
    set net [[sta::sta_to_db_pin $::port_pin_object($clock_pin)] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return $driver
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
            && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# Register clock pins below an instance, by their STA names
proc subtree_registers {inst} {
    set found {}
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach out [$cell getITerms] {
                if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
                foreach sink [[$out getNet] getITerms] {
                    if {[$sink getIoType] ne "INPUT"} continue
                    set master [[$sink getInst] getMaster]
                    if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
                        lappend next [$sink getInst]
                    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                        lappend found [string map {\\ ""} [[$sink getInst] getName]]/CLK
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

proc upstream_delay_buffer {inst} {
    while {1} {
        set input [clock_input $inst]
        if {$input eq ""} { return "" }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        # The tree's own delay buffers and the gate and leaf pads of
        # gate_balance.tcl; the pads of the tile and SRAM trunk stay.
        set name [$inst getName]
        if {[string match *delaybuf_* $name] || [regexp {^(gate|leaf)_[0-9]+_pad_[0-9]+$} $name]} { return $inst }
    }
}

proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# ======================================================================
# Route estimate
# ======================================================================

# The placement estimate takes every clock wire at the resistance of M5.
# The router puts clock nets on M4 to M7 and takes the trunks round the
# tiles, so that long branches come out faster or slower than estimated:
# on top run 13's tree the ungated leaves of the west strip
# (clkbuf_leaf_27_core_clk_regs) stood 26 ps ahead of the mean at SS on
# placement parasitics and 68 ps ahead on a global route, where the
# route stage found no slack for a pad. One global route is taken before
# the rounds, and each register's arrival is corrected by its difference
# from the placement estimate. The rounds change leaves only, not the
# trunk wires that make the difference.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
global_route -allow_congestion -congestion_iterations 3
estimate_parasitics -global_routing
set routed [core_arrivals]
estimate_parasitics -placement
set placed [core_arrivals]
set route_correction {}
dict for {pin times} $placed {
    if {![dict exists $routed $pin]} continue
    dict set route_correction $pin [dict map {corner time} $times { expr {[dict get $routed $pin $corner] - $time} }]
}
# The route's guides are dropped, so that the database carries none
# into the next stage.
grt::clear_route_guides
foreach net [[ord::get_db_block] getNets] { $net clearGuides }

# Largest distance of the port registers from the mean, by corner
proc port_distance {arrival ports} {
    set found {}
    foreach corner [dict keys [lindex $arrival 1]] {
        set sum 0.0
        dict for {pin times} $arrival { set sum [expr {$sum + [dict get $times $corner]}] }
        set mean [expr {$sum / [dict size $arrival]}]
        set worst 0.0
        dict for {pin side} $ports {
            set worst [expr {max($worst, abs([dict get $arrival $pin $corner] - $mean))}]
        }
        dict set found $corner [format %.1f $worst]
    }
    return $found
}

# ======================================================================
# Balance rounds
# ======================================================================

# Limits are from each register's aim, halved at FF. A leaf driver is
# early when its port registers' average lies beyond the limit at either
# corner and one more buffer brings the average nearer the mean at the
# worse corner. An ungated leaf of long wires
# (clkbuf_leaf_25_core_clk_regs, in a trial on top run 13's placement)
# stood 50 ps before the mean at SS and 13 ps at FF on the route
# estimate, as its wire delay shrinks less than the cells' towards FF.
# A leaf driver is late when the average lies beyond the limit at both
# corners. Early drivers get one plain buffer on their clock input in
# each round, so that the added delay scales across corners like the
# tree's own. Late drivers lose the nearest delay buffer above them,
# where every port register below it is late too and no other register
# below it comes within 30 ps of the clock's earliest.
set block [ord::get_db_block]
set arrival [core_arrivals]
set ports [port_registers $arrival]
puts "[dict size $ports] port registers of core_clk"
puts "port registers from the mean on the route estimate, before: [port_distance $arrival $ports] ps"

set inserted 0
set passes 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set arrival [core_arrivals]

    # Mean of all registers, as the SDC's reference pin stands
    set corners [dict keys [lindex $arrival 1]]
    foreach corner $corners {
        set sum 0.0
        dict for {pin times} $arrival { set sum [expr {$sum + [dict get $times $corner]}] }
        set mean($corner) [expr {$sum / [dict size $arrival]}]
    }

    # Offsets from each register's aim, by leaf driver
    set drivers {}
    set distances {}
    dict for {pin side} $ports {
        set driver [leaf_driver $pin]
        if {$driver eq ""} continue
        set key [[$driver getInst] getName]
        foreach corner $corners {
            set distance [expr {[dict get $arrival $pin $corner] - $mean($corner)}]
            dict lappend drivers $key $corner [expr {$distance - [dict get $side_bias $side $corner]}]
            dict lappend distances $key $corner $distance
        }
    }

    set early {}
    set late {}
    set worst 0.0
    dict for {key offsets} $drivers {
        set any_early 0
        set all_late 1
        set now 0.0
        set then 0.0
        foreach corner $corners {
            set values {}
            foreach {name value} $offsets { if {$name eq $corner} { lappend values $value } }
            set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set worst [expr {max($worst, abs([tcl::mathfunc::min {*}$values]), abs([tcl::mathfunc::max {*}$values]))}]
            set scale [expr {$corner eq "slow" ? 1.0 : 0.5}]
            if {$average < -$scale * $early_limit} { set any_early 1 }
            if {$average < $scale * $late_limit} { set all_late 0 }
            set values {}
            foreach {name value} [dict get $distances $key] { if {$name eq $corner} { lappend values $value } }
            set distance [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set now [expr {max($now, abs($distance))}]
            set then [expr {max($then, abs($distance + [dict get $buffer_step $corner]))}]
        }
        if {$any_early && $then < $now} { lappend early $key }
        if {$all_late} { lappend late $key }
    }

    # Late drivers
    set removed 0
    set taken {}
    set earliest [tcl::mathfunc::min {*}[lmap {pin times} $arrival {dict get $times slow}]]
    foreach key $late {
        set buffer [upstream_delay_buffer [$block findInst $key]]
        if {$buffer eq ""} continue
        set below [subtree_registers $buffer]
        set fits 1
        foreach pin $below {
            if {[dict exists $taken $pin]} { set fits 0 }
            if {![dict exists $arrival $pin]} continue
            if {[dict exists $ports $pin]} {
                foreach corner $corners {
                    set scale [expr {$corner eq "slow" ? 1.0 : 0.5}]
                    set aim [expr {$mean($corner) + [dict get $side_bias [dict get $ports $pin] $corner]}]
                    if {[dict get $arrival $pin $corner] - [dict get $buffer_step $corner] - $aim \
                        < -$scale * $early_limit} { set fits 0 }
                }
            } elseif {[dict get $arrival $pin slow] - 30.0 < $earliest} {
                set fits 0
            }
        }
        if {!$fits} continue
        foreach pin $below { dict set taken $pin 1 }
        puts "[$buffer getName] taken out above $key"
        bypass_buffer $buffer
        incr removed
    }
    if {$removed && [incr passes] <= $removal_passes} {
        estimate_parasitics -placement
        incr round -1
        continue
    }

    puts [format "balance round %d: worst %.1f ps, %d of %d leaf drivers early" $round $worst \
        [llength $early] [dict size $drivers]]
    if {![llength $early]} break

    # Early drivers
    foreach key $early {
        set inst [$block findInst $key]
        set input [clock_input $inst]
        if {$input eq ""} continue
        lassign [$inst getLocation] x y
        incr inserted
        insert_buffer -load_pins [list $key/[[$input getMTerm] getName]] -buffer_cell $balance_buffer \
            -buffer_name port_balance_$inserted -net_name port_balance_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    estimate_parasitics -placement
}
puts "$inserted port balance buffers inserted"
puts "port registers from the mean on the route estimate, after: [port_distance [core_arrivals] $ports] ps"
