# ----------------------------------------------------------------------
# vt_swap.tcl    Threshold swaps on the routed top after its ECO
# ----------------------------------------------------------------------

# The ECO's router moves wires of the nets it routes again, and its own
# extraction of the result can read a few pins over the slew limit or a
# hold endpoint a little short, which the ECO had listed before its edits
# with margin (top run 19: 3 pins at 321.8 to 326.5 ps against 320, and
# hold -1.1 ps at FF on the port cfg_addr[1]). A swap between threshold
# flavours keeps a cell's layout and pins, so it needs no routing and
# the routed database stays as it is.
#
# - Slew: the driver of every net with a pin over SWAP_SLEW_PS at SS
#   takes the next faster flavour (R to L to SL).
# - Setup: on every path under SWAP_SETUP_PS at SS, the data cells from
#   the endpoint back take the next faster flavour (R to L to SL), each
#   only where the worst hold slack at FF through it stays above
#   SWAP_SETUP_HOLD_KEEP_PS, until the path has its margin (top run 21:
#   the ECO's extraction read +1.9 ps at SS, and sign-off -1.0 ps on the
#   port pt_in_valid into u_passthru/stage1_valid).
# - Hold: on every path under SWAP_HOLD_PS at FF, the data cells from the
#   endpoint back take the next slower flavour (SL to L to R), each only
#   where the worst setup slack at SS through it stays above
#   SWAP_SETUP_KEEP_PS, until the path has its margin. A path that has
#   no such cell left takes the last buffer of its capture clock one
#   flavour faster, kept only where nothing else falls under a margin.
#
# Whatever a swap cannot reach is printed as a miss and left in place.

source [file dirname [info script]]/setup.tcl

read_db $build/$::env(TOP_SWAP_SOURCE).odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_SWAP_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)

set slew_target [expr {$::env(SWAP_SLEW_PS) + 0.0}]
set hold_margin [expr {$::env(SWAP_HOLD_PS) + 0.0}]
set setup_keep  [expr {$::env(SWAP_SETUP_KEEP_PS) + 0.0}]
set setup_margin [expr {$::env(SWAP_SETUP_PS) + 0.0}]
set hold_keep    [expr {$::env(SWAP_SETUP_HOLD_KEEP_PS) + 0.0}]

proc swap_figures {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "FIGURE swap_%s_setup_%s_ps %.1f" $label $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts [format "FIGURE swap_%s_hold_%s_ps %.1f" $label $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# The same cell in another flavour, or "" where the library has none
proc flavour_twin {master step} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour]} { return "" }
    set index [expr {[lsearch $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set twin $base[lindex $order $index]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

proc swap_cell {inst twin} {
    set name [$inst getName]
    set from [[$inst getMaster] getName]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    puts "swap: $name $from -> $twin"
}

swap_figures before
set swaps 0
set misses 0

# ======================================================================
# Slew
# ======================================================================

proc slew_drivers {target} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst > $target} { lappend drivers [list [$driver getInst] $worst] }
    }
    return $drivers
}

# Two rounds: R to L, then L to SL where the first was not enough.
for {set round 0} {$round < 2} {incr round} {
    set drivers [slew_drivers $slew_target]
    if {![llength $drivers]} break
    foreach entry $drivers {
        lassign $entry inst worst
        set twin [flavour_twin [[$inst getMaster] getName] -1]
        if {$twin eq ""} continue
        puts [format "slew: %s %.1f ps" [$inst getName] $worst]
        swap_cell $inst $twin
        incr swaps
    }
}
foreach entry [slew_drivers $slew_target] {
    lassign $entry inst worst
    puts [format "miss: slew %.1f ps on the net of %s, no faster flavour" $worst [$inst getName]]
    incr misses
}

# ======================================================================
# Setup
# ======================================================================

proc setup_slack {end} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0]
    return [get_property $path slack]
}

proc worst_hold_through {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_min]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
               -endpoint_path_count 1 -slack_max $setup_margin]
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        if {[get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend cells $inst
    }
    foreach inst $cells {
        set now [setup_slack $end]
        if {$now >= $setup_margin} break
        set twin [flavour_twin [[$inst getMaster] getName] -1]
        if {$twin eq ""} continue
        set hold [worst_hold_through $inst]
        if {$hold < $hold_keep} continue
        puts [format "setup: %s %.1f ps, hold through %s %.1f ps" $end $now [$inst getName] $hold]
        swap_cell $inst $twin
        incr swaps
    }
    set now [setup_slack $end]
    if {$now < $setup_margin} {
        puts [format "miss: setup %.1f ps at %s, no swap left on its path" $now $end]
        incr misses
    }
}

# ======================================================================
# Hold
# ======================================================================

proc hold_slack {end} {
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $end] 0]
    return [get_property $path slack]
}

proc worst_setup_through {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

set leaf_misses {}
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
               -endpoint_path_count 1 -slack_max $hold_margin]
foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    # Data cells of the path, from the endpoint back
    set cells {}
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        if {[get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend cells $inst
    }
    foreach inst $cells {
        set now [hold_slack $end]
        if {$now >= $hold_margin} break
        set twin [flavour_twin [[$inst getMaster] getName] 1]
        if {$twin eq ""} continue
        set setup [worst_setup_through $inst]
        if {$setup < $setup_keep} continue
        puts [format "hold: %s %.1f ps, setup through %s %.1f ps" $end $now [$inst getName] $setup]
        swap_cell $inst $twin
        incr swaps
    }
    set now [hold_slack $end]
    if {$now < $hold_margin} {
        lappend leaf_misses $end
    }
}

# A path with no data cell left to slow (a port into one delay cell of
# RVT, top run 19) takes its capture register's clock one flavour faster
# at its last buffer, so that the clock arrives earlier. The swap is
# kept only if the path gains and no other endpoint falls under the hold
# margin or under the setup margin at SS; else it is undone.
proc clock_driver {end} {
    set pin [get_pins $end]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        return [$driver getInst]
    }
    return ""
}
proc hold_endpoints_under {margin} {
    set names {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    return [lsort $names]
}
foreach end $leaf_misses {
    set slack [hold_slack $end]
    set leaf [clock_driver $end]
    set twin ""
    if {$leaf ne ""} { set twin [flavour_twin [[$leaf getMaster] getName] -1] }
    if {$twin eq ""} {
        puts [format "miss: hold %.1f ps at %s, no swap left on its path or its clock" $slack $end]
        incr misses
        continue
    }
    set others [hold_endpoints_under $hold_margin]
    set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set from [[$leaf getMaster] getName]
    swap_cell $leaf $twin
    set now [hold_slack $end]
    set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set new {}
    foreach name [hold_endpoints_under $hold_margin] {
        if {$name ne $end && $name ni $others} { lappend new $name }
    }
    if {$now <= $slack || [llength $new] || ($setup_after < $setup_before && $setup_after < $setup_keep)} {
        puts [format "clock: %s undone (%s: %.1f to %.1f ps, %d new endpoints under the margin, setup %.1f to %.1f ps)" \
                  [$leaf getName] $end $slack $now [llength $new] $setup_before $setup_after]
        swap_cell $leaf $from
        puts [format "miss: hold %.1f ps at %s, no swap left on its path or its clock" $slack $end]
        incr misses
        continue
    }
    puts [format "clock: %s for %s, %.1f to %.1f ps" [$leaf getName] $end $slack $now]
    incr swaps
    if {$now < $hold_margin} {
        puts [format "miss: hold %.1f ps at %s after its clock swap" $now $end]
        incr misses
    }
}

swap_figures after
puts "FIGURE swap_cells $swaps"
puts "FIGURE swap_misses $misses"
report_check_types -max_slew -max_capacitance -violators

# The routing is untouched: check that every swapped cell kept its place
# and pins.
check_placement -verbose
write_db $build/5_5_swap.odb
