# ----------------------------------------------------------------------
# place.tcl    Placement and timing repair of the top
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/2_floorplan.odb
apply_dont_use
read_constraints $::env(TOP_FUNC_SDC)
set_top_wire_rc
source [file dirname [info script]]/fences.tcl

# Chains follow the clock domains: the first chains of the top take the
# core_clk flops, the last one the cfg_clk flops. Each domain is split by
# x and every chain runs in a U from its scan port.
#
# Inside a chain the flops go clock net by clock net: each net's flops
# keep their order along the U, and the nets follow one another in the
# order of their middle flop. A link between two clock gates' branches
# meets their skew: in top run 10 some 1,250 of the 2,100 hold misses
# after the tree were scan inputs, most between u_window's gated
# branches and the ungated register tree (130 ps apart at FF), and their
# delay cells crowded the hub's west edge.
proc scan_order_by_clock {flops band} {
    set groups {}
    set rank 0
    foreach flop [scan_order_u $flops $band] {
        set net [[[lindex $flop 2] findITerm CLK] getNet]
        dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] [list $rank $flop]
        incr rank
    }
    set middles {}
    dict for {key members} $groups {
        lappend middles [list [lindex $members [expr {[llength $members] / 2}] 0] $key]
    }
    set order {}
    foreach middle [lsort -integer -index 0 $middles] {
        foreach member [dict get $groups [lindex $middle 1]] { lappend order [lindex $member 1] }
    }
    return $order
}

proc stitch_domain {clock first chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
    set flops [lsort -real -index 0 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port  [expr {$first + $chain}]
        set order [scan_order_by_clock [lrange $flops [expr {$chain * $total / $chains}] \
            [expr {($chain + 1) * $total / $chains - 1}]] 2.16]
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach flop $order {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set out_term [$block findBTerm "scan_out\[$port\]"]
        set tied [$out_term getNet]
        $out_term disconnect
        scan_remove_ties $tied
        $out_term connect $previous
        puts "chain $port on $clock: [llength $order] flops"
    }
}

proc report_stage {title} {
    puts "\n==== $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    puts [format "cell area %.0f um2" [cell_area]]
}

# ======================================================================
# Global placement
# ======================================================================

# The global placer charges every placement blockage of the die against
# each fence's own area (GPL-0304 on the small fences), so the blockages
# are lifted for global placement and put back before any legalization.
set blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# At a density of 0.70 the hub's west edge left the placement at 70 to
# 76% in 10 um bins, and the tree's buffers and the hold cells took it to
# 87 to 100% (top runs 10 and 11), where nearly all of the router's
# violations stood. At 0.60 a trial on the floorplan of top run 11 left
# its densest bin at 63.7% and setup at +84.2 ps after electrical repair
# (+20.8 ps at 0.70, after timing repair), for 15 um2 more cell area.
# The hub box now takes the west column's whole width, and the hub's
# cells fill 47.7% of it at placement. At 0.60 the placer packed them
# at 60% into its southern 150 um and left the north 45 um empty (a
# placement alone on the floorplan of top run 16); after electrical
# repair the legalizer moved cells 16.9 um on average, bins in the south
# reached 93 to 100% and setup fell to -112.9 ps after timing repair
# (top run 15: +83.3 ps without one). At 0.50 every 5 x 20 um bin of the
# hub holds 38 to 56%.
global_placement -density 0.50 -timing_driven -skip_io

foreach box $blockages {
    odb::dbBlockage_create [ord::get_db_block] {*}$box
}

# ======================================================================
# Scan chains
# ======================================================================

source flow/common/scan_stitch.tcl
stitch_domain core_clk 16 4
stitch_domain cfg_clk 20 1

# A scan port wired straight to a far tile's pin is one long net that
# repair does not buffer from the port. Each port gets a buffer beside
# its pin, and repair then adds the repeaters on the far side. An output
# port's buffer drives the port alone, since the chain's last flop also
# drives functional logic.
proc buffer_scan_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    set tag [string map {[ _ ] {}} $name]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master ${tag}_port_buffer]
    set port_net [odb::dbNet_create $block ${tag}_port]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
        foreach load $loads { $load connect $port_net }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
}
for {set bit 0} {$bit < 21} {incr bit} {
    buffer_scan_port "scan_in\[$bit\]"
    buffer_scan_port "scan_out\[$bit\]"
}
estimate_parasitics -placement
report_stage "global placement"

# ======================================================================
# Electrical repair
# ======================================================================

# Repair skips a net under case analysis, which would leave scan_en one
# unbuffered net to every scan flip-flop. The case analysis is lifted for
# the electrical repair and the SDC read again after it.
# The tiles' input pins carry no slew limit, so a long net into a tile is
# repaired by its length: 100 um of M4 to M7 between repeaters.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100
read_constraints $::env(TOP_FUNC_SDC)
claim_new_cells

# The collector's stripes are filled to 40%, but the legalizer packed
# their western 18 um at 70 to 85% in 3 um bins and left the east ends
# nearly empty (top run 19's placement); 115 of the route stage's 130
# violations stood there, on the collector's own nets. One site of
# padding on each side of every collector cell spreads them along the
# stripes.
set collector_cells [lmap inst [[[ord::get_db_block] findGroup collector] getInsts] {$inst getName}]
set_placement_padding -instances [get_cells $collector_cells] -left 1 -right 1
puts "padding: [llength $collector_cells] collector cells, one site each side"
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
report_stage "electrical repair"
write_db $build/3_2_place_repaired.odb

# ======================================================================
# Timing repair
# ======================================================================

# Bounded, so that a far miss ends the stage with its report instead of
# stalling: the first full placement made no progress in 25 minutes.
repair_timing -setup -setup_margin 10 -max_iterations 400 -repair_tns 0
claim_new_cells
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
report_stage "timing repair"

# ======================================================================
# Reports
# ======================================================================

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# The database is kept for diagnosis even when the placement check fails,
# under a name that make does not take for the stage's result.
write_db $build/3_place.unchecked.odb
check_placement -verbose
file rename -force $build/3_place.unchecked.odb $build/3_place.odb
