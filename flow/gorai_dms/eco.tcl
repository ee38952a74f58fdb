# ----------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed top
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/5_2_route.odb
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set eco_dir $build/eco
file mkdir $eco_dir
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/legalize.tcl
source [file dirname [info script]]/clock_rule.tcl
source [file dirname [info script]]/pin_splits.tcl
source [file dirname [info script]]/rule_layers.tcl

# ======================================================================
# Extracted timing
# ======================================================================

# The routed database was extracted in a session of its own
# (extract.tcl). Each corner reads the SPEF on its own, as sign-off does.
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/before.spef
}

proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "FIGURE eco_%s_setup_%s_ps %.1f" $label $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts [format "FIGURE eco_%s_setup_tns_%s_ps %.1f" $label $corner \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        puts [format "FIGURE eco_%s_hold_%s_ps %.1f" $label $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)
set_top_wire_rc
report_slack before

# Signal slew: sign-off holds every pin to 320 ps. Top run 10's ECO
# database had 314 pins over it at SS, 142 of them the inputs of delay
# cells on tile outputs that cross up to 120 um of other tiles to the
# collector unbuffered (539 ps at SS from tile 6). The nets whose worst
# load exceeds the limit at SS are listed here, on the extracted
# parasitics before any edit, and get a buffer next to their driver
# after the hold edits below (repair_design on the routed database
# stopped with RSZ-0074, see below).
#
# Sign-off's parasitics read slower than the ECO's own: top run 13's ECO
# saw one net over the limit and sign-off 36 pins (the driver pins of 33
# INVx1 on output ports and 3 HB1xp67 on SRAM inputs, up to 426 ps). A
# net is listed at 280 ps, at its driver's pin as well as its loads.
set slew_limit 280.0
set slew_nets {}
set port_slew_drivers {}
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
    if {$worst <= $slew_limit} continue
    if {[llength [$net getBTerms]]} {
        lappend port_slew_drivers [$driver getInst]
    } else {
        lappend slew_nets [$net getName]
    }
}
puts "FIGURE eco_slew_nets [llength $slew_nets]"
puts "FIGURE eco_port_slew_nets [llength $port_slew_drivers]"

# ======================================================================
# Edits
# ======================================================================

# Every cell's master, place and pin nets before the edits, to find what
# changed
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
    }
    return $state
}
set before [snapshot]
remember_placement

global_route -start_incremental

# Input ports: every switching input must meet a buffer first. Repair
# and hold buffers (HB cells) give most of them one, but cfg_req, mos_sof
# and mos_valid drove logic directly (top run 7). The buffers go in ahead
# of the setup repair, which then sees their delay: in top run 13 the
# buffer on mos_valid came after it and took the clock gate enable of
# u_front's descriptor 1 from +6.4 to -30.6 ps at SS.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {core_clk cfg_clk}} continue
    set loads {}
    set buffered 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {$buffered || ![llength $loads]} continue
    set tag [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $loads \
        -buffer_name ${tag}_port_buffer -net_name ${tag}_port
    incr port_buffers
}
puts "FIGURE eco_port_buffers $port_buffers"

# Setup: threshold swaps and upsizing on the worst paths, no new buffers
repair_timing -setup -setup_margin 5 -max_iterations 300 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_size_down

# Slew and capacitance are not repaired here: repair_design on the routed
# database stopped with RSZ-0074 (it builds each net's tree from global
# routes, and found one to 1 of 2 pins, u_front/_2189_; top run 10).

# Tile and SRAM clock branches, by the slack of their own paths on the
# extracted parasitics, and the leaves of the port registers by their
# distance from the registers' mean clock (branch_balance.tcl). Edited
# nets lose their extracted parasitics, and the timer takes them without
# wire until the extraction after the ECO.
source [file dirname [info script]]/branch_balance.tcl

# On the routed database the resizer's remove_buffers stopped the
# incremental global route (GRT-0703: no segment connects to the pin
# position; top run 10), while edits of the database served the ECO trial
# on top run 9, whose timing reads the extracted SPEF and no estimate.
# The ECO therefore takes pads out and puts them in through the database.
proc macro_remove_pad {pin_buffer pad_name} {
    set block [ord::get_db_block]
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} { utl::error FLW 44 "no pad $pad_name ahead of $pin_buffer" }
    set in_net [[$pad findITerm A] getNet]
    set out_net [[$pad findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out_net
}

proc branch_add_pad {inst_name prefix} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set iterm ""
    foreach name {A CLK} {
        set candidate [$inst findITerm $name]
        if {$candidate ne "NULL" && $candidate ne "" && [$candidate getNet] ne "NULL"} { set iterm $candidate; break }
    }
    set from [$iterm getNet]
    lassign [$inst getLocation] x y
    set name [unique_inst_name $prefix]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_pad_cell] $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $from
    [$pad findITerm Y] connect $out
    $iterm connect $out
    # A micron west of the cell, or east of it at the die's west edge
    set step [ord::microns_to_dbu 1.0]
    $pad setLocation [expr {$x >= $step ? $x - $step : $x + $step}] $y
    $pad setPlacementStatus PLACED
}

macro_clock_balance
port_clock_balance gate
port_clock_balance leaf
# Late port-register clock gates and leaf buffers with no pad to take out
# move one stage up the tree (port_gate_hop.tcl).
source [file dirname [info script]]/port_gate_hop.tcl
port_gate_hop gate
port_gate_hop leaf
puts [format "FIGURE port_clock_distance_after_hops_ps %.1f" [port_skew_distance]]

# Clock slew: sign-off holds every clock pin to 60 ps at TT. Top run 9
# had 111 pins over it (115.4 ps), behind four leaf drivers whose
# registers saw 85 to 127 ps at SS (the worst a BUFx8 of the collector).
# A driver whose register pins see more than clock_slew_limit at SS is
# upsized one step.
set clock_slew_limit 75.0
set clock_upsizes {
    BUFx4_ASAP7_75t_L   BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set upsized {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $upsized $name] || ![dict exists $clock_upsizes $master]} continue
    dict set upsized $name $master
    replace_cell $inst [dict get $clock_upsizes $master]
    puts "eco: clock driver $name $master to [dict get $clock_upsizes $master]"
}
puts "FIGURE eco_clock_drivers_upsized [dict size $upsized]"

# An output port takes no buffer from the step below, so its driver is
# upsized one step in its own flavour.
set port_upsizes {INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f}
set port_drivers_upsized 0
foreach inst $port_slew_drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_(L|R|SL))$} $master -> base flavour]} continue
    if {![dict exists $port_upsizes $base]} {
        puts "eco: port driver [$inst getName] ($master) has no larger size here"
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
        puts "eco: port driver [$inst getName] not found by the timer"
        continue
    }
    replace_cell $cell [dict get $port_upsizes $base]_$flavour
    incr port_drivers_upsized
}
puts "FIGURE eco_port_drivers_upsized $port_drivers_upsized"

# Hold: in front of every endpoint that has less than the margin at
# either corner and enough setup slack at SS to pay for it, one delay
# cell (as in the clock-tree stage, hold_cells.tcl) where the setup slack
# at SS pays for the cell with 60 ps to spare, else a chain of BUFx2
# (about 15 ps at FF, 40 ps at SS). Signoff of top run 9 found 1,360
# endpoints under hold at FF, most of them between registers of the hub
# whose clock gates' branches came out up to 127 ps apart; a chain of
# BUFx2 on each would take some 3,000 cells. The endpoints are listed
# after the clock edits above and before the first hold edit, which
# invalidates the timer's paths.
set hold_margin  6.0
# A path from an input port starts on the port's net, which runs from
# the die's edge and is rerouted with its neighbours: in top run 19 the
# ECO's router took cfg_addr[1]'s net from 32.3 to 21.0 ps at FF and its
# hold cell's delay from 28.1 to 23.0 ps, and the path went from +15.5
# to -0.7 ps. Such paths take a margin of 20 ps.
set port_hold_margin 20.0
set buffer_delay {fast 15.0 slow 40.0}
set delay_cells {
    HB1xp67_ASAP7_75t_R {fast 18 slow 50}
    HB2xp67_ASAP7_75t_R {fast 30 slow 90}
    HB3xp67_ASAP7_75t_R {fast 45 slow 140}
    HB4xp67_ASAP7_75t_R {fast 60 slow 190}
}
# A path from a tile's output takes its cells on the tile's own branch,
# at the first pin after the tile's pin (as in hold_cells.tcl), so that
# the far tiles' paths through the same collector register keep their
# setup slack.
proc eco_tile_branch {path} {
    set after 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$after} { return [get_full_name $pin] }
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match dms_tile* [[$inst getMaster] getName]]} { set after 1 }
    }
    return ""
}
set hold_buffers 0
set hold_delay_cells 0
set misses {}
set listed {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max [expr {max($hold_margin, $port_hold_margin)}]] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {$end eq "NULL"} continue
    set from_port [expr {$start ne "NULL" && [$start is_top_level_port]}]
    set margin [expr {$from_port ? $port_hold_margin : $hold_margin}]
    if {[get_property $path slack] >= $margin} continue
    set name [get_full_name $end]
    set branch [eco_tile_branch $path]
    if {$branch ne ""} { set name $branch }
    if {[dict exists $listed $name]} continue
    dict set listed $name 1
    lappend misses [list $name [get_property $path slack] $from_port [$end is_top_level_port] $margin]
}

# scan_en is free in the shift mode and reaches every SE pin, clock-gate
# test enable and tile scan_en pin, so its hold misses are listed with the
# pin freed, as in the shift SDC. Its setup at the functional period is
# no path of either mode. After the tree stage of top run 21, 31
# endpoints stood under the port margin at FF (worst -13.6 ps, SE pins of
# the line buffers' read registers).
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set scan_enable_misses 0
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $port_hold_margin] {
    set end [get_property $path endpoint]
    if {$end eq "NULL" || [get_property $path slack] >= $port_hold_margin} continue
    set name [get_full_name $end]
    if {[dict exists $listed $name]} continue
    dict set listed $name 1
    lappend misses [list $name [get_property $path slack] 1 0 $port_hold_margin]
    incr scan_enable_misses
}
puts "FIGURE eco_scan_enable_hold_misses $scan_enable_misses"
set hold_kept 0
foreach miss $misses {
    lassign $miss name slack from_port to_port margin
    # An output port takes one delay cell after the driver of its net
    # (top run 11: pt_out_data[59] missed hold at the port, the first
    # ECO attempt stopped on it with STA-2200).
    if {$to_port} {
        set port [get_ports $name]
        set cell HB4xp67_ASAP7_75t_R
        foreach {candidate delays} $delay_cells {
            if {[dict get $delays fast] >= $margin - $slack} { set cell $candidate; break }
        }
        incr hold_delay_cells
        if {[catch {insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] \
                        -buffer_name eco_delay_$hold_delay_cells -net_name eco_delay_net_$hold_delay_cells} message]} {
            puts "eco: $name keeps its hold miss: $message"
            incr hold_kept
        }
        continue
    }
    set pin [get_pins $name]
    set need [expr {$margin - $slack}]
    set setup [get_property $pin slack_max]
    set cell HB4xp67_ASAP7_75t_R
    foreach {candidate delays} $delay_cells {
        if {[dict get $delays fast] >= $need} { set cell $candidate; break }
    }
    set cost [dict get $delay_cells $cell slow]
    if {$need <= [dict get $delay_cells $cell fast] && $setup >= $cost + 60.0} {
        incr hold_delay_cells
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name eco_delay_$hold_delay_cells -net_name eco_delay_net_$hold_delay_cells
        continue
    }
    set count [expr {int(ceil($need / [dict get $buffer_delay fast]))}]
    if {$setup < $count * [dict get $buffer_delay slow] + 10.0} {
        puts [format "eco: %s keeps its hold miss, setup slack %.1f ps" $name $setup]
        incr hold_kept
        continue
    }
    for {set k 0} {$k < $count} {incr k} {
        incr hold_buffers
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    }
}
puts "FIGURE eco_hold_kept $hold_kept"
puts "FIGURE eco_hold_buffers $hold_buffers"
puts "FIGURE eco_hold_delay_cells $hold_delay_cells"

# Slew: a BUFx4 beside the driver of each listed net takes all of its
# loads, delay cells included, so that the long wire has a strong driver.
# A tile's output pin stands on the tile's edge: the buffer goes a micron
# outside it.
set slew_buffers 0
foreach name $slew_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $loads]} continue
    lassign [$driver getAvgXY] ok x y
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set step [ord::microns_to_dbu 1.0]
        set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        # One to 2.6 um out, in three columns, so that a tile edge's
        # buffers do not all start on one spot of its channel
        set step [expr {int($step * (1.0 + 0.8 * ($slew_buffers % 3)))}]
        switch $side {
            0 { set x [expr {[$box xMin] - $step}] }
            1 { set x [expr {[$box xMax] + $step}] }
            2 { set y [expr {[$box yMin] - $step}] }
            3 { set y [expr {[$box yMax] + $step}] }
        }
    }
    incr slew_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $name] -load_pins $loads \
        -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "FIGURE eco_slew_buffers $slew_buffers"

# Only new and resized cells move, after they are brought into their
# fences (legalize.tcl). Holding the rest without that left no room in
# the full fences (DPL-0017 on a trial ECO of top run 7).
claim_new_cells
# If the slew buffers cannot all be legalized (DPL-0036 on 27 of tile
# 2's, in the channel beside it, in top run 11's first full ECO attempt),
# they come out again, and the ECO goes on without them.
if {[catch {legalize_changed {60 60} $eco_dir/failed.odb} message]} {
    puts "eco: legalization failed ($message); the $slew_buffers slew buffers come out"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *eco_slew_* [$inst getName]]} continue
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
    }
    puts "FIGURE eco_slew_buffers_removed $slew_buffers"
    set slew_buffers 0
    legalize_changed {60 60} $eco_dir/failed.odb
}
global_connect

# ======================================================================
# Routing of the touched nets
# ======================================================================

# Every net on a cell that was added, moved or resized loses its wires
# and is routed again along new guides; the rest keep theirs. A swap
# between threshold flavours keeps the layout of the cell, so it touches
# no net.
proc footprint {state} {
    lassign $state master x y nets
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return [list $base $x $y $nets]
}
set after [snapshot]
set touched {}
set swapped 0
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq [dict get $after $name]} continue
        if {[footprint [dict get $before $name]] eq [footprint [dict get $after $name]]} {
            incr swapped
            continue
        }
    }
    lappend changed $inst
}
# A cell that stands next to a changed one loses its nets' wires too: the
# router's third pass of top run 11's ECO stopped with DRT-1231 (no access
# point) on the SE pin of an untouched pass-through register. Cells are
# found by row, in 2 um buckets, within 0.5 um of a changed cell.
set bucket [ord::microns_to_dbu 2.0]
set reach  [ord::microns_to_dbu 0.5]
array unset by_bucket
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend by_bucket([expr {[$box yMin]}],[expr {[$box xMin] / $bucket}]) $inst
}
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    for {set b [expr {$x0 / $bucket - 1}]} {$b <= $x1 / $bucket} {incr b} {
        if {![info exists by_bucket([$box yMin],$b)]} continue
        foreach other $by_bucket([$box yMin],$b) {
            set other_box [$other getBBox]
            if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
            dict set neighbours [$other getName] $other
        }
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
# A neighbour's clock nets keep their wires, so that the tree stays as
# built.
foreach inst [dict values $neighbours] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set touched [$net getName] $net
    }
}
puts "FIGURE eco_changed_cells [llength $changed]"
puts "FIGURE eco_neighbour_cells [dict size $neighbours]"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "FIGURE eco_threshold_swaps $swapped"
puts "FIGURE eco_rerouted_nets [dict size $touched]"

# Wires that the route stage's router cut on a gcell line inside a pin of
# their own net are routed again too (pin_splits.tcl): top runs 15 and 16
# stopped on such a cut in their ECOs' third pass (DRT-1231).
set split_nets [pin_split_nets]
foreach net $split_nets {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
}
puts "FIGURE eco_pin_split_nets [llength $split_nets]"

# New clock buffers' trunk nets get the double-spacing rule (clock_rule.tcl),
# and every rule an entry on every routing layer (rule_layers.tcl).
clock_trunk_rule
complete_rule_layers
global_route -end_incremental -verbose -congestion_report_file $eco_dir/congestion.rpt
write_db $eco_dir/edited.odb

# If the router stops all the same (DRT-1231 or another error), every
# signal and clock wire is taken out, the guides are kept, and the whole
# die is routed again. The error does not name the pin to the script.
if {[dict size $touched]} {
    if {[catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt \
                    -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -or_seed 1 -verbose 1} message]} {
        puts "eco: detailed route stopped ($message); every wire is routed again"
        set rerouted 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
        }
        puts "FIGURE eco_full_reroute_nets $rerouted"
        detailed_route -output_drc $build/reports/5_3_eco_drc.rpt \
            -droute_end_iter $::env(TOP_FULL_ROUTE_ITERATIONS) -or_seed 1 -verbose 1
    }
}
check_placement -verbose
check_antennas -report_file $build/reports/5_3_eco_antenna.rpt

write_db $build/5_3_eco.odb
