# ----------------------------------------------------------------------
# cts.tcl    Clock trees, hold repair and legalization of the top
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/3_place.odb
apply_dont_use
read_constraints $::env(TOP_FUNC_SDC)
set_top_wire_rc
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/legalize.tcl
source [file dirname [info script]]/clock_rule.tcl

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
# Clock port nets
# ======================================================================

# Placement's repair_design buffers long nets, the clock ports' too: in
# top run 8, five wire buffers (wire6466 to wire6470) took about 250 ps
# at SS between core_clk and the tree's root. They are taken out, and the
# tree starts at the port.
proc unbuffer_clock_port {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            set sinks [lsearch -all -inline -not -exact [$out getITerms] [$inst findITerm Y]]
            odb::dbInst_destroy $inst
            foreach sink $sinks { $sink connect $net }
            odb::dbNet_destroy $out
            incr removed
            set found 1
            break
        }
    }
    puts "$removed buffers taken off the $port port net"
}
unbuffer_clock_port core_clk
unbuffer_clock_port cfg_clk

# ======================================================================
# SRAM clock pins
# ======================================================================

# The tree builder would put the SRAMs on the macro tree with the tiles,
# and clock them far from the registers that they talk to. Their clock
# pins are taken off before the tree is built and get their own branch
# of the clock trunk after it (tile_trunk.tcl).
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "core_clk"} {
        utl::error FLW 31 "[$inst getName] is clocked by [[$iterm getNet] getName], not by the core_clk port"
    }
    lappend sram_pins $iterm
    $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins taken off the tree"

# The tiles' pins are taken off as well, so that the tree builder makes
# no macro tree, and get their own trunk after the register tree.
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dms_tile"} continue
    set iterm [$inst findITerm core_clk]
    $iterm disconnect
    lappend tile_pins $iterm
}
puts "[llength $tile_pins] tile clock pins taken off the tree"

# ======================================================================
# Clock trees
# ======================================================================

# The register tree: flip-flops and clock gates only. The tree builder
# balances the gated branches coarsely; the port registers are balanced
# after it (port_balance.tcl).
# The clock gates form the tree builder's macro tree. Its default cluster
# diameter (276 um here) joined gates of the hub and of the collector
# under buffers that went to a die edge. On the south edge, far from the
# port, the registers' mean came 300 ps later (1,160 ps on the first tree
# of top run 18, 864 ps on top run 17's). Clusters stay within 40 um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets \
    -macro_clustering_size 4 -macro_clustering_max_diameter 40

# The clocks are propagated from here on.
set ::clock_tree_built 1
read_constraints $::env(TOP_FUNC_SDC)
source [file dirname [info script]]/clock_cells.tcl

# Leaf buffers to their registers, far registers to a nearer leaf, wide
# leaves split (leaf_outliers.tcl)
source [file dirname [info script]]/leaf_outliers.tcl

# Long wires of the register tree get buffers every 60 um, as the tile
# trunk does. One 152 um net (wire4924 on top run 13's tree) took 36 ps
# at SS on placement parasitics and 43 to 62 ps on global routes of that
# tree and of trials built from it, as the router chose its layers and
# detours, and moved the registers below it against the rest by as much.
# The repair picks BUFx2 to BUFx6f, some of them SLVT, whose delay
# scales unlike the tree's own, so each new buffer becomes the tree's
# BUFx12. The new buffers go to the nearest rows, since many of the
# wires cross the tiles.
set tree_cells {}
foreach inst [$block getInsts] { dict set tree_cells [$inst getName] 1 }
repair_clock_nets -max_wire_length 60
set split_count 0
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[dict exists $tree_cells [$inst getName]]} continue
    $inst swapMaster $split_master
    lassign [$inst getLocation] x y
    lassign [trunk_snap [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr split_count
}
puts "long clock wires: $split_count buffers added"

# They are legalized at once, so that the branches are balanced with the
# wires that they will keep. Legalized only with the trunk's buffers (a
# trial on top run 13's placement), they moved the registers' mean clock
# 29 ps later at SS after the tile trunk had been set against it.
claim_new_cells
detailed_placement -max_displacement {100 100}

# Gated and ungated branches (gate_balance.tcl)
source [file dirname [info script]]/gate_balance.tcl

# The tiles' clock pins get a trunk of their own (tile_trunk.tcl).
source [file dirname [info script]]/tile_trunk.tcl

# The SDC is read again, so that the port budgets take their reference
# register from the finished tree.
read_constraints $::env(TOP_FUNC_SDC)

# Wire buffers of the tree can still stand far from a row (clkload10 and
# wire6464 found no site within 60 um in top run 8).
claim_new_cells
if {[catch {detailed_placement -max_displacement {100 100}} message]} {
    write_db $build/4_cts.failed.odb
    error $message
}
estimate_parasitics -placement
report_stage "clock tree"
write_db $build/4_cts_tree.odb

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
read_constraints $::env(TOP_FUNC_SDC)
remember_placement
# No buffer removal: it took the placement's repeaters off the scan
# inputs' long nets to the tiles, and left one 74 fF wire with 1.1 ns of
# slew (scan_in[6] to u_tile_3, top run 9).
repair_timing -setup -setup_margin 5 -max_iterations 200 -repair_tns 0 -skip_buffer_removal
# Scan inputs and input-port paths first get delay cells of their own
# (hold_cells.tcl). Repair takes the rest; without the barred delay cells
# it builds delay from buffers a few at a time, and one call left
# -69.8 ps at FF (fourth tree of top run 9), so it is called again while
# it still gains.
source [file dirname [info script]]/hold_cells.tcl
set hold_before [sta::worst_slack_scene [sta::find_scene fast] min]
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
    set hold_after [sta::worst_slack_scene [sta::find_scene fast] min]
    puts [format "hold repair pass %d: FF hold WNS %.1f ps" $pass [sta::time_sta_ui $hold_after]]
    if {$hold_after >= 0 || $hold_after <= $hold_before} break
    set hold_before $hold_after
}
claim_new_cells

# Only the cells that repair added or resized move (legalize.tcl); the
# database is kept for diagnosis when legalization fails.
legalize_changed {100 100} $build/4_cts.failed.odb
optimize_mirroring
global_connect
estimate_parasitics -placement
report_stage "repair after the tree"

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/4_cts_hold.rpt

# Double spacing on the trunk nets, for the router (clock_rule.tcl)
clock_trunk_rule

write_db $build/4_cts.unchecked.odb
check_placement -verbose
file rename -force $build/4_cts.unchecked.odb $build/4_cts.odb
