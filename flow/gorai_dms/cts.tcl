# ----------------------------------------------------------------------
# cts.tcl    Clock trees, hold repair and legalization of the top
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/3_place.odb
read_constraints $::env(TOP_FUNC_SDC)
set_top_wire_rc
source [file dirname [info script]]/fences.tcl

proc report_stage {title} {
    puts "\n==== $title"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts [format "cell area %.0f um2" [cell_area]]
}

set block [ord::get_db_block]

# ======================================================================
# SRAM clock pins
# ======================================================================

# The tree builder would put the SRAMs on the macro tree with the tiles,
# and clock them far from the registers that they talk to. Their clock
# pins are taken off before the tree is built and hung on the register
# tree's nearest leaf after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "[llength $sram_clocks] SRAM clock pins taken off the tree"

# ======================================================================
# Clock trees
# ======================================================================

# The tiles' views give their own insertion delay (max_clock_tree_path),
# so the tree reaches each tile's clock pin early by that much. Levels are
# balanced across the clock gates, whose branches otherwise came out up to
# 850 ps apart (third tree of top run 5).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Buffers stay off the tiles, where the nearest rows can lie over 100 um
# away (the dummy load clkload17 found no site in top run 8).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets -obstruction_aware

# Tile clock pins
# The tree reached some tiles' clock pins over long wires, with up to
# 291 ps of slew at FF (u_tile_5, top run 7), while a tile's view takes
# an ideal edge at the pin. Each tile pin gets a buffer beside it.
set tile_buffer 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dms_tile"} continue
    set iterm [$inst findITerm core_clk]
    set name tile_clock_buffer_[incr tile_buffer]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$inst getName]/core_clk] \
        -buffer_name $name -net_name ${name}_out
    lassign [$iterm getAvgXY] found x y
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}
puts "$tile_buffer tile clock pins buffered"

# Each SRAM joins a leaf net of the same clock. A leaf net is one that
# clocks flip-flops; the tree's buffers, inverters and delay cells are
# passed through, and a net that reaches only clock gates is no leaf,
# because it is early by the gates' own branch.
proc clock_leaves {root} {
    set leaves {}
    set front [list [[ord::get_db_block] findNet $root]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                    set leaf 1
                }
            }
            if {$leaf} { lappend leaves $net }
        }
        set front $next
    }
    return $leaves
}

# The leaf is the one with a flip-flop clock pin nearest to the SRAM's,
# and a clock buffer beside that flip-flop drives the wire to the SRAM,
# so that the SRAM sees about the latency of the registers it talks to.
# Hung on the leaf net itself, a line buffer 94 um from its nearest flop
# came out 420 ps after the registers (fourth tree of top run 5).
set sram_buffer 0
foreach entry $sram_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach net [clock_leaves $root] {
        foreach sink [$net getITerms] {
            if {![regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} continue
            lassign [$sink getAvgXY] found sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_x $sx
                set best_y $sy
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 10 "no leaf of $root for [[$iterm getInst] getName]"
    }
    set name sram_clock_buffer_[incr sram_buffer]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($best_x)}] [expr {int($best_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s clock on %s by %s, nearest flop %.1f um away" [[$iterm getInst] getName] \
        [$best getName] $name [ord::dbu_to_microns $best_distance]]
}

# Wire buffers of the tree can still stand far from a row (clkload10 and
# wire6464 found no site within 60 um in top run 8).
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)
claim_new_cells
if {[catch {detailed_placement -max_displacement {100 100}} message]} {
    write_db $build/4_cts.failed.odb
    error $message
}
estimate_parasitics -placement
report_stage "clock tree"

# ======================================================================
# Port register balance
# ======================================================================

# Registers on port paths sit in three corners of the die behind
# different delay chains of the tree, and came out up to 69 ps from
# their mean at the slow corner. Early leaves get plain buffers and late
# ones give up a delay buffer, so that their arrivals stay within
# 5% of the period of their mean at every corner.
source [file dirname [info script]]/port_balance.tcl
claim_new_cells
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
report_stage "port register balance"

# ======================================================================
# Skew and insertion delay
# ======================================================================

set reports $build/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt

# ======================================================================
# Timing repair after the tree
# ======================================================================

# Hold is repaired with its margin at both corners; the margin keeps the
# few picoseconds that detailed routing and extraction take back.
repair_timing -setup -setup_margin 5 -max_iterations 200 -repair_tns 0
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
claim_new_cells

# The database is kept for diagnosis when legalization fails.
if {[catch {detailed_placement -max_displacement {100 100}} message]} {
    write_db $build/4_cts.failed.odb
    error $message
}
optimize_mirroring
global_connect
estimate_parasitics -placement
report_stage "repair after the tree"

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/4_cts_hold.rpt

write_db $build/4_cts.unchecked.odb
check_placement -verbose
file rename -force $build/4_cts.unchecked.odb $build/4_cts.odb
