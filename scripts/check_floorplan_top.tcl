# ----------------------------------------------------------------------
# check_floorplan_top.tcl    Floorplan and scan targets of the top
# ----------------------------------------------------------------------
# Usage: TOP_CHECK_DB=PLACED.odb openroad -exit scripts/check_floorplan_top.tcl
#        TOP_CHECK_DB=2_floorplan.odb TOP_CHECK_STAGE=floorplan openroad -exit ...

set target_utilization 54.0
set utilization_margin 6.0
# The synthesized cells alone fill the fences at the floorplan, and
# repair, the clock tree and hold cells come later. In top run 21 the
# members filled 42.3% of the fences at the floorplan, and the fences
# held 47.4 to 54.2% at global route, so the floorplan aims at 42%.
set floorplan_fill     42.0
set sram_halo          2.0
set pin_channel        7.0
set tile_keepout       0.5
set channel_limit      12.0
set chain_limit        1500
set top_signal_layer   M7

set failures 0
proc verdict {name ok detail} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Before placement the standard cells have no position, so the checks
# that read one are not run and say so.
set stage [expr {[info exists ::env(TOP_CHECK_STAGE)] ? $::env(TOP_CHECK_STAGE) : "placed"}]
if {$stage ni {floorplan placed}} {
    puts "FAIL stage          unknown TOP_CHECK_STAGE $stage"
    exit 1
}
set placed [expr {$stage eq "placed"}]
proc not_run {name} {
    puts [format "%-4s %-14s %s" SKIP $name "not run at the floorplan stage: standard cells are not placed"]
}

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6 && $y >= $y0 - 1e-6 && $y <= $y1 + 1e-6}]
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

set database $::env(TOP_CHECK_DB)

# Measures shared with the final target script
source [file dirname [info script]]/targets.tcl

# ======================================================================
# Design
# ======================================================================

source flow/gorai_dms/setup.tcl
read_db $database
read_constraints $::env(TOP_FUNC_SDC)
set block [ord::get_db_block]
set die   [microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set tiles {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dms_tile"} {
        lappend tiles $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
    }
}

# ======================================================================
# Fenced regions and their utilization
# ======================================================================

set open_boxes {}
set fence_boxes {}
foreach region [$block getRegions] {
    foreach rect [$region getBoundaries] {
        lappend open_boxes [microns $rect]
        lappend fence_boxes [list [$region getName] [microns $rect]]
    }
}
set strips {}
set pin_channels {}
foreach {variable property} {strips repeater_strips pin_channels pin_channels} {
    set found [odb::dbStringProperty_find $block $property]
    if {$found ne "NULL"} { set $variable [$found getValue] }
}
set counted_boxes [concat $open_boxes $strips]
set open_boxes [concat $counted_boxes $pin_channels]

# The SRAM pin channels are kept for hold buffers and count apart.
set open_area 0.0
foreach box $counted_boxes {
    lassign $box x0 y0 x1 y1
    set open_area [expr {$open_area + ($x1 - $x0) * ($y1 - $y0)}]
}
verdict fences [expr {[llength [$block getRegions]] >= 3 && [llength $strips] > 0}] \
    "[llength [$block getRegions]] fences, [llength $strips] repeater strips"

set cell_area 0.0
set channel_cells 0
set outside {}
set astray {}
foreach inst [expr {$placed ? $cells : {}}] {
    set box [microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set home ""
    foreach box $counted_boxes {
        if {[inside $x $y $box]} { set home counted; break }
    }
    if {$home eq ""} {
        foreach box $pin_channels {
            if {[inside $x $y $box]} { set home channel; break }
        }
    }
    if {$home eq "counted"} { set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}] }
    if {$home eq "channel"} { incr channel_cells }
    if {$home eq ""} { lappend outside [$inst getName] }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set ok 0
        foreach rect [[$group getRegion] getBoundaries] {
            if {[inside $x $y [microns $rect]]} { set ok 1 }
        }
        if {!$ok} { lappend astray [$inst getName] }
    }
}
if {$placed} {
    set utilization [expr {$open_area > 0 ? 100 * $cell_area / $open_area : 0}]
    verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
        [format "%.1f%% of %.0f um2 of fences and strips (cells %.0f um2), target %.0f%% +- %.0f; %d cells in the pin channels" \
            $utilization $open_area $cell_area $target_utilization $utilization_margin $channel_cells]
    puts "     fences: [join [lmap fence [fence_utilization] {format {%s %.1f%%} [lindex $fence 0] [lindex $fence 1]}] {, }]"
    verdict placed_inside [expr {[llength $outside] == 0}] \
        "[llength $outside] cells outside fences and strips [lrange $outside 0 4]"
    verdict fence_members [expr {[llength $astray] == 0}] \
        "[llength $astray] fence members outside their fence [lrange $astray 0 4]"
} else {
    # Before placement each fence is measured by its members, the cells
    # that synthesis gave it.
    set member_area 0.0
    set fence_area 0.0
    set fills {}
    foreach region [$block getRegions] {
        set area 0.0
        foreach rect [$region getBoundaries] {
            lassign [microns $rect] x0 y0 x1 y1
            set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
        set members 0.0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                set master [$inst getMaster]
                set members [expr {$members + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            }
        }
        lappend fills [format "%s %.1f%%" [$region getName] [expr {100 * $members / $area}]]
        set member_area [expr {$member_area + $members}]
        set fence_area  [expr {$fence_area + $area}]
    }
    set utilization [expr {$fence_area > 0 ? 100 * $member_area / $fence_area : 0}]
    verdict fence_fill [expr {abs($utilization - $floorplan_fill) <= $utilization_margin}] \
        [format "members fill %.1f%% of %.0f um2 of fences (%s), target %.0f%% +- %.0f" \
            $utilization $fence_area [join $fills {, }] $floorplan_fill $utilization_margin]
    not_run utilization
    not_run placed_inside
    not_run fence_members
}

# ======================================================================
# Keep-outs
# ======================================================================

# A cell may stand beside an SRAM only in the pin channel, which faces
# the pin edge of the SRAM.
set intruders {}
foreach sram [expr {$placed ? $srams : {}}] {
    set box [microns [$sram getBBox]]
    lassign $box x0 y0 x1 y1
    set pins_west [expr {[$sram getOrient] eq "R0"}]
    foreach inst $cells {
        set cell [microns [$inst getBBox]]
        if {[gap $box $cell] >= $sram_halo - 1e-6} continue
        lassign $cell cx0 cy0 cx1 cy1
        set in_channel [expr {($pins_west && $cx1 <= $x0 + 1e-6 && $cx0 >= $x0 - $pin_channel - 1e-6) || \
            (!$pins_west && $cx0 >= $x1 - 1e-6 && $cx1 <= $x1 + $pin_channel + 1e-6)}]
        if {!$in_channel} { lappend intruders "[$inst getName] by [$sram getName]" }
    }
}
foreach tile [expr {$placed ? $tiles : {}}] {
    set box [microns [$tile getBBox]]
    foreach inst $cells {
        if {[gap $box [microns [$inst getBBox]]] < $tile_keepout - 1e-6} {
            lappend intruders "[$inst getName] by [$tile getName]"
        }
    }
}
set blocked 0.0
foreach blockage [$block getBlockages] {
    lassign [microns [$blockage getBBox]] x0 y0 x1 y1
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
}
verdict keepouts [expr {[llength $intruders] == 0 && $blocked > 0}] \
    [format "%d cells in a halo %s, %.0f um2 under placement blockages%s" \
        [llength $intruders] [lrange $intruders 0 2] $blocked [expr {$placed ? "" : " (halos of placed cells not run)"}]]

# ======================================================================
# Macros
# ======================================================================

# Legality: fixed, inside the core, on the manufacturing grid, apart
source flow/common/ci_check.tcl
ci_check_macros
verdict macros [expr {$::ci_faults == 0}] \
    "[expr {[llength $tiles] + [llength $srams]}] macros, $::ci_faults faults"

set wrong {}
foreach sram $srams {
    if {[$sram getOrient] ni {R0 MY}} { lappend wrong "[$sram getName] [$sram getOrient]" }
}
set rows {north {} south {}}
foreach tile $tiles {
    regexp {u_tile_(\d+)$} [$tile getName] -> index
    set row [expr {$index < 4 ? "north" : "south"}]
    set want [expr {$row eq "north" ? "MX" : "R0"}]
    if {[$tile getOrient] ne $want} { lappend wrong "[$tile getName] [$tile getOrient]" }
    dict lappend rows $row [list [lindex [microns [$tile getBBox]] 0] $index [microns [$tile getBBox]]]
}
verdict orientation [expr {[llength $tiles] == 8 && [llength $srams] == 10 && [llength $wrong] == 0}] \
    "[llength $tiles] tiles, [llength $srams] SRAMs [lrange $wrong 0 4]"

# Widths from the target script's measure, which the final check shares
set channels {}
dict for {row ordered} [tile_rows] {
    set indices [lmap tile $ordered {lindex $tile 1}]
    if {$indices ne [lsort -integer $indices]} { lappend channels "$row row out of order $indices" }
}
foreach channel [tile_channels] {
    lassign $channel label width
    lappend channels [format "%s %.2f" [lindex $label 0] $width]
    if {$width > $channel_limit || $width < 0} { lappend channels "too wide" }
}
verdict channels [expr {[lsearch -glob $channels "*o*of order*"] < 0 && [lsearch $channels "too wide"] < 0}] \
    [join $channels ", "]

# ======================================================================
# Pins
# ======================================================================

proc edge_of {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set box [microns [$bterm getBBox]]
    lassign $box x0 y0 x1 y1
    if {abs($x0 - $die_x0) < 0.01} { return west }
    if {abs($x1 - $die_x1) < 0.01} { return east }
    if {abs($y1 - $die_y1) < 0.01} { return north }
    if {abs($y0 - $die_y0) < 0.01} { return south }
    return none
}

set sides {
    mos_*       west   pt_in_*    west
    band_*      east   pt_out_*   east
    cfg_*       north  core_clk   north   core_rst_n north
    scan_*      south
}
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    if {$want eq "" && $name in {cfg_clk cfg_rst_n}} { set want north }
    if {[edge_of $bterm] ne $want} { lappend misplaced "$name [edge_of $bterm]" }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
                lappend high $name
            }
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# ======================================================================
# Routing layers
# ======================================================================

# Signals stay on M1 to M7, M8 and M9 carry supply straps only, and the
# tile abstract uses nothing above M5.
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
set tile_layers {}
foreach tile [lrange $tiles 0 0] {
    foreach mterm [[$tile getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict set tile_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
set tile_top [lindex [lsort -dictionary [dict keys $tile_layers]] end]
set grt_script [read [open flow/gorai_dms/groute.tcl]]
set grt_layers [regexp -inline {set_routing_layers\s+-signal\s+M\d+-(M\d+)} $grt_script]
verdict routing_layers [expr {[llength $high] == 0 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9] \
        && $tile_top eq "M5" && [lindex $grt_layers 1] eq $top_signal_layer}] \
    "pins above $top_signal_layer: [llength $high], supply layers [lsort [dict keys $supply_layers]], tile pins up to $tile_top, signals up to [lindex $grt_layers 1]"

# ======================================================================
# Scan chains
# ======================================================================

# Chains 0 to 15 pass through the tiles, 16 to 19 hold the core_clk
# flops and chain 20 the cfg_clk flops. Each chain is traced from its
# scan_in port through SI and QN to its scan_out port.
set domain {}
foreach clock {core_clk cfg_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
# The next element of a chain after a net: a scan input, the tile's scan
# input, or the chain's scan_out port, through repair buffers and
# inverters on the way.
proc next_link {net chain depth} {
    if {$net eq "NULL" || $depth == 0} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        set pin  [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        if {$pin eq "SI" && [string match SDF* [[$load getMaster] getName]]} { return [list pin $iterm] }
        if {$chain < 16 && [$load getName] eq "u_tile_[expr {$chain / 2}]" && $pin eq "scan_in\[[expr {$chain % 2}]\]"} {
            return [list pin $iterm]
        }
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
        foreach output [$load getITerms] {
            if {![$output isOutputSignal]} continue
            set found [next_link [$output getNet] $chain [expr {$depth - 1}]]
            if {[llength $found]} { return $found }
        }
    }
    return {}
}

if {!$placed} {
    not_run chains
    puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
    exit [expr {$failures ? 1 : 0}]
}

set chained {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 21} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    while {1} {
        # Long scan nets to the east tiles carry a repeater every 100 um,
        # so the trace follows up to 32 buffers and inverters.
        set link [next_link $net $chain 32]
        if {[lindex $link 0] ne "pin"} break
        set inst [[lindex $link 1] getInst]
        if {[[$inst getMaster] getName] eq "dms_tile"} {
            set net [[$inst findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
            lappend clocks tile
            continue
        }
        if {[dict exists $chained [$inst getName]]} {
            lappend chain_faults "chain $chain loops at [$inst getName]"
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        lappend clocks [expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : "none"}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set reaches_out [expr {[lindex $link 0] eq "port"}]
    set want [expr {$chain < 16 ? "tile" : ($chain < 20 ? "core_clk" : "cfg_clk")}]
    set kinds [lsort -unique $clocks]
    if {!$reaches_out} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$kinds ne [list $want]} { lappend chain_faults "chain $chain holds $kinds, expected $want" }
    if {$length > $chain_limit} { lappend chain_faults "chain $chain has $length flops, over $chain_limit" }
    if {$chain >= 16} { lappend lengths $length }
}
set unchained 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr unchained }
}
if {$unchained} { lappend chain_faults "$unchained scan flops on no chain" }
verdict chains [expr {[llength $chain_faults] == 0}] \
    "top chains [join $lengths {, }] flops [join [lrange $chain_faults 0 5] {; }]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
