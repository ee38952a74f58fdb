# ----------------------------------------------------------------------
# branch_balance.tcl    Tile, SRAM and port-register clock branches
# ----------------------------------------------------------------------

# Sourced by grt.tcl and eco.tcl, with parasitics of both corners loaded
# and the functional constraints read.
#
# The clock-tree stage pads each tile's and SRAM's branch of the trunk
# (tile_trunk.tcl) to the registers' mean arrival on placement
# parasitics. On the extracted parasitics of top run 9 the branches came
# out later than planned, and unevenly: the SRAMs' clock at SS stood 19
# to 82 ps after their target (the registers' mean less 30 ps), at FF 40
# ps before to 11 ps after it, and the tiles 35 to 86 ps late at SS. Hold
# into the SRAMs then missed by 136 ps at SS, and tile 0's results missed
# setup into the collector by 149 ps.
#
# Here each branch is moved by whole pad buffers, by the slack of the
# macro's own paths: moving a macro's clock earlier by d gains d of setup
# on the paths it launches and of hold on those it captures, and loses d
# of hold on the former and of setup on the latter. Each branch takes the
# move, between adding macro_pad_limit pads and removing all of them,
# that gives the largest least slack over the four kinds at both
# corners; a move must gain at least macro_move_floor. The step of a pad
# at each corner is measured on the branch's own chain.

set macro_pad_cell   BUFx4_ASAP7_75t_L
set macro_pad_limit  4
set macro_move_floor 5.0
# A pad's delay (ps) where a branch has no chain to measure
set macro_pad_default {slow 27.0 fast 15.0}

# Every branch: {pin_buffer macro pads}, pads nearest the pin buffer first
proc macro_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(tile|sram)_clock_buffer_[0-9]+$} $name]} continue
        set macro ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
                set macro [[$iterm getInst] getName]
            }
        }
        if {$macro eq ""} {
            utl::warn FLW 41 "$name drives no macro"
            continue
        }
        set pads {}
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set pad [$driver getInst]
            if {![string match ${name}_pad_* [$pad getName]]} break
            lappend pads [$pad getName]
            set net [[$pad findITerm A] getNet]
        }
        lappend branches [list $name $macro $pads]
    }
    return $branches
}

# Rising clock arrival (ps) at a pin, by corner
proc macro_arrival {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
    return [dict map {corner time} $times { expr {1e12 * $time} }]
}

# Delay of one pad at each corner, from the branch's chain
proc macro_pad_step {pads} {
    if {[llength $pads] < 2} { return $::macro_pad_default }
    set near [macro_arrival [lindex $pads 0]/Y]
    set far  [macro_arrival [lindex $pads end]/A]
    return [dict map {corner time} $near {
        expr {($time - [dict get $far $corner]) / [llength $pads]}
    }]
}

# Worst slack (ps) of the paths that a macro launches (out) or captures
# (in), by kind and corner; "" where there is no such path
proc macro_slack {macro clock_pin direction side corner} {
    if {$direction eq "out"} {
        set paths [find_timing_paths -from [get_pins $macro/$clock_pin] -path_delay $side -corner $corner \
                       -group_path_count 1 -endpoint_path_count 1]
    } else {
        set pins {}
        foreach pin [get_pins $macro/*] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin lib_pin_name] eq $clock_pin} continue
            lappend pins $pin
        }
        if {![llength $pins]} { return "" }
        set paths [find_timing_paths -to $pins -path_delay $side -corner $corner \
                       -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Least slack over the macro's four kinds after moving its clock earlier
# by move pads
proc macro_least {slacks step move} {
    set least 1e30
    dict for {key slack} $slacks {
        if {$slack eq ""} continue
        lassign $key direction side corner
        set shift [expr {$move * [dict get $step $corner]}]
        # Earlier: launched paths gain setup and lose hold; captured
        # paths the opposite.
        set sign [expr {($direction eq "out") == ($side eq "max") ? 1 : -1}]
        set least [expr {min($least, $slack + $sign * $shift)}]
    }
    return $least
}

# A name that no instance has yet: prefix_N from N = 1
proc unique_inst_name {prefix} {
    set block [ord::get_db_block]
    set number 0
    while {[$block findInst ${prefix}_[incr number]] ne "NULL"} {}
    return ${prefix}_$number
}

# Pads are taken out and put in by the resizer's own commands, which keep
# the estimated parasitics in step: edited through the database, a
# global-route estimate was left inconsistent and the next repair
# stopped (EST-0104). The resizer places a new buffer by legalizing it,
# which needs a stage that has already run repair_timing.
proc macro_remove_pad {pin_buffer pad_name} {
    if {$pad_name eq "" || [[ord::get_db_block] findInst $pad_name] eq "NULL"} {
        utl::error FLW 42 "no pad $pad_name ahead of $pin_buffer"
    }
    # One name exactly: remove_buffers without one strips every buffer.
    remove_buffers [list $pad_name]
    if {[[ord::get_db_block] findInst $pad_name] ne "NULL"} {
        utl::error FLW 43 "pad $pad_name ahead of $pin_buffer was not removed"
    }
}

# A pad ahead of an input pin (A or CLK) of the named instance
proc branch_add_pad {inst_name prefix} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set pin ""
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} { set pin $name; break }
    }
    lassign [$inst getLocation] x y
    set name [unique_inst_name $prefix]
    # A micron west of the cell, or east of it at the die's west edge
    # (RSZ-0086 on a negative location in top run 11)
    set x [ord::dbu_to_microns $x]
    set x [expr {$x >= 1.0 ? $x - 1.0 : $x + 1.0}]
    insert_buffer -buffer_cell $::macro_pad_cell -load_pins [get_pins [string map {\\ ""} $inst_name]/$pin] \
        -buffer_name $name -net_name ${name}_out \
        -location [list $x [ord::dbu_to_microns $y]]
}

proc macro_add_pad {pin_buffer number} {
    branch_add_pad $pin_buffer ${pin_buffer}_pad
}

proc macro_clock_balance {} {
    set moves 0
    set branches [macro_branches]
    # Slacks and steps are read for every branch before the first edit.
    set plans {}
    foreach branch $branches {
        lassign $branch pin_buffer macro pads
        set clock_pin [expr {[string match tile_* $pin_buffer] ? "core_clk" : "clk"}]
        set step [macro_pad_step $pads]
        set slacks {}
        foreach direction {out in} {
            foreach side {max min} {
                foreach corner {slow fast} {
                    dict set slacks [list $direction $side $corner] \
                        [macro_slack $macro $clock_pin $direction $side $corner]
                }
            }
        }
        set now [macro_least $slacks $step 0]
        set best 0
        set best_least $now
        for {set move [expr {-$::macro_pad_limit}]} {$move <= [llength $pads]} {incr move} {
            set least [macro_least $slacks $step $move]
            if {$least > $best_least + 1e-6 || ($least == $best_least && abs($move) < abs($best))} {
                set best $move
                set best_least $least
            }
        }
        if {$best_least - $now < $::macro_move_floor} { set best 0 }
        set line [format "macro clock: %-38s pads %2d, pad %4.1f/%4.1f ps, least slack %7.1f ps" \
            $macro [llength $pads] [dict get $step slow] [dict get $step fast] $now]
        dict for {key slack} $slacks {
            append line [format " %s=%s" [join $key /] [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
        }
        puts $line
        if {$best != 0} {
            puts [format "macro clock: %-38s %s %d pads, least slack %.1f ps expected" $macro \
                [expr {$best > 0 ? "removes" : "adds"}] [expr {abs($best)}] $best_least]
        }
        dict set plans $pin_buffer [list $best $pads]
    }
    dict for {pin_buffer plan} $plans {
        lassign $plan move pads
        if {$move > 0} {
            foreach pad [lrange $pads 0 [expr {$move - 1}]] { macro_remove_pad $pin_buffer $pad }
        } elseif {$move < 0} {
            set number [expr {1000 + [llength $pads]}]
            for {set i 0} {$i < -$move} {incr i} { macro_add_pad $pin_buffer [incr number] }
        }
        incr moves [expr {abs($move)}]
    }
    puts "FIGURE macro_clock_pad_moves $moves"
    return $moves
}

# ======================================================================
# Port registers
# ======================================================================

# Sign-off holds each port register's clock within 5% of the period
# (47.3 ps) of the registers' mean arrival, at every corner. The clock
# tree stage balanced the port registers against their own mean on
# placement parasitics (port_balance.tcl); on the extracted parasitics of
# top run 9, 112 of 844 stood further than that from the registers' mean
# at SS, up to 86.4 ps (u_passthru's stage-2 registers).
#
# Here each leaf buffer that clocks port registers moves by whole pads,
# as the macros do above: the move that brings its port registers'
# largest distance from the mean, over both corners, lowest, provided
# the least slack of the leaf's registers' own paths stays at or above
# the smaller of its present value and zero. Leaves within
# port_skew_window at both corners are left as they are. A pad is taken
# out only where it drives nothing but the next stage of the leaf's own
# chain.

set port_skew_window 35.0

proc port_skew_arrivals {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set arrival {}
    dict for {pin corners} [dict get $latencies core_clk] {
        dict set arrival [get_full_name $pin] [dict map {corner time} $corners { expr {1e12 * $time} }]
    }
    return $arrival
}

# Clock pins of registers whose data comes from an input other than a
# clock, or whose output reaches an output port (as port_balance.tcl)
proc port_skew_registers {arrival} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk cfg_clk}} { lappend inputs $port }
    }
    set ports {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
        set clock_pin [get_full_name [$pin instance]]/CLK
        if {[dict exists $arrival $clock_pin]} { dict set ports $clock_pin 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
        set clock_pin [get_full_name $pin]
        if {[dict exists $arrival $clock_pin]} { dict set ports $clock_pin 1 }
    }
    return $ports
}

# The clock input of a buffer or clock gate
proc port_skew_clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# Pads that serve one leaf alone, nearest the leaf first
proc port_skew_pads {leaf} {
    set pads {}
    set input [port_skew_clock_input $leaf]
    if {$input eq ""} { return {} }
    set net [$input getNet]
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr loads } }
        if {$loads != 1} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set pad [$driver getInst]
        if {![string match *_pad_* [$pad getName]] || ![string match BUF* [[$pad getMaster] getName]]} break
        lappend pads [$pad getName]
        set net [[$pad findITerm A] getNet]
    }
    return $pads
}

proc port_skew_add_pad {leaf number} {
    branch_add_pad $leaf port_skew_pad
}

# Worst slack (ps) of paths launched by (out) or captured at (in) a set of
# registers, by kind and corner
proc port_skew_slacks {clock_pins} {
    set sta_clock_pins [lmap pin $clock_pins { get_pins $pin }]
    set data_pins {}
    foreach pin $sta_clock_pins {
        foreach data [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $data lib_pin_name] in {D SI}} { lappend data_pins $data }
        }
    }
    set slacks {}
    foreach side {max min} {
        foreach corner {slow fast} {
            foreach direction {out in} {
                if {$direction eq "out"} {
                    set paths [find_timing_paths -from $sta_clock_pins -path_delay $side -corner $corner \
                                   -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set paths [find_timing_paths -to $data_pins -path_delay $side -corner $corner \
                                   -group_path_count 1 -endpoint_path_count 1]
                }
                set worst ""
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                dict set slacks [list $direction $side $corner] $worst
            }
        }
    }
    return $slacks
}

# The clock gate above a register's clock pin, or "" for none
proc port_skew_gate {pin} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Level "gate" moves the pads ahead of a clock gate, for all of its
# registers at once; level "leaf" those ahead of one leaf buffer.
proc port_clock_balance {{level leaf}} {
    set arrival [port_skew_arrivals]
    set means {}
    foreach corner {slow fast} {
        set sum 0.0
        dict for {pin times} $arrival { set sum [expr {$sum + [dict get $times $corner]}] }
        dict set means $corner [expr {$sum / [dict size $arrival]}]
    }
    set ports [port_skew_registers $arrival]
    # Port registers and all registers by leaf
    set leaves {}
    dict for {pin times} $arrival {
        if {$level eq "gate"} {
            set leaf [port_skew_gate $pin]
            if {$leaf eq ""} continue
        } else {
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set leaf [[$driver getInst] getName]
        }
        dict lappend leaves $leaf $pin
    }
    set before 0.0
    set plans {}
    dict for {leaf pins} $leaves {
        set port_pins {}
        foreach pin $pins { if {[dict exists $ports $pin]} { lappend port_pins $pin } }
        if {![llength $port_pins]} continue
        # Distance of the leaf's port registers from the mean after a move
        set pads [port_skew_pads [[ord::get_db_block] findInst $leaf]]
        set step [macro_pad_step $pads]
        set skew_of {}
        set low [expr {-$::macro_pad_limit}]
        for {set move $low} {$move <= [llength $pads]} {incr move} {
            set worst 0.0
            foreach pin $port_pins {
                foreach corner {slow fast} {
                    set off [expr {[dict get $arrival $pin $corner] - $move * [dict get $step $corner] \
                        - [dict get $means $corner]}]
                    set worst [expr {max($worst, abs($off))}]
                }
            }
            dict set skew_of $move $worst
        }
        set now [dict get $skew_of 0]
        set before [expr {max($before, $now)}]
        if {$now <= $::port_skew_window} continue
        set slacks [port_skew_slacks $pins]
        set floor [expr {min([macro_least $slacks $step 0], 0.0)}]
        set best 0
        for {set move $low} {$move <= [llength $pads]} {incr move} {
            if {[macro_least $slacks $step $move] < $floor} continue
            if {[dict get $skew_of $move] < [dict get $skew_of $best] - 1.0} { set best $move }
        }
        set sum 0.0
        foreach pin $port_pins { set sum [expr {$sum + [dict get $arrival $pin slow] - [dict get $means slow]}] }
        puts [format "port clock: %-4s %-40s %3d port of %3d registers, mean %+6.1f ps at SS, pads %2d, distance %5.1f ps, after %+d pads %5.1f ps" \
            $level $leaf [llength $port_pins] [llength $pins] [expr {$sum / [llength $port_pins]}] [llength $pads] $now \
            [expr {-$best}] [dict get $skew_of $best]]
        if {$best != 0} { dict set plans $leaf [list $best $pads] }
    }
    set moves 0
    set number 0
    dict for {leaf plan} $plans {
        lassign $plan move pads
        if {$move > 0} {
            foreach pad [lrange $pads 0 [expr {$move - 1}]] { macro_remove_pad $leaf $pad }
        } else {
            for {set i 0} {$i < -$move} {incr i} { port_skew_add_pad $leaf [incr number] }
        }
        incr moves [expr {abs($move)}]
    }
    puts [format "FIGURE port_clock_%s_distance_before_ps %.1f" $level $before]
    puts "FIGURE port_clock_${level}s_moved [dict size $plans]"
    puts "FIGURE port_clock_${level}_pad_moves $moves"
    return $moves
}
