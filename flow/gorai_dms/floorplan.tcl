# ----------------------------------------------------------------------
# floorplan.tcl    Outline, macros, fences, pins and grid of the top
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_verilog $build/1_synth.v
link_design gorai_dms
read_constraints $::env(TOP_FUNC_SDC)

# Scan flip-flops, the first stage of every synchronizer aside. The SRAMs
# and tiles count as sequential cells, so they are named too.
source flow/common/scan_swap.tcl
scan_swap scan_en {*_sync/meta* *u_sram/u_ram u_tile_*}

proc um {value} { return [ord::microns_to_dbu $value] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# ======================================================================
# Cell area by fence
# ======================================================================

# Cell area of each fence's members, from the synthesized netlist
# Cells of the top module itself join no fence and stand in the strips.
# Pass-through cells that drive a stage-1 register (input inverters, the
# stage-1 clock gates) stand with stage 1 at the west edge. Every other
# pass-through cell, the inverters after stage 2's QN outputs included,
# stands with stage 2 in the east column.
set ::passthru_west {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "u_passthru/*" $name] || [string match "*stage*" $name]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {[string match "u_passthru/*stage1*" [[$sink getInst] getName]]} {
                lappend ::passthru_west $name
                break
            }
        }
    }
}

proc member_of {name} {
    if {[string match "u_passthru/*stage1*" $name]} { return west_stage }
    if {$name in $::passthru_west}                  { return west_stage }
    if {[string match "u_passthru/*" $name]}        { return collector }
    if {[string match "u_collect/*" $name]}         { return collector }
    if {[string first "/" $name] < 0}               { return strips }
    return hub
}

array set member_area {hub 0.0 west_stage 0.0 collector 0.0 strips 0.0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set member_area([member_of [$inst getName]]) [expr {$member_area([member_of [$inst getName]]) + $area}]
}

# ======================================================================
# Sizes
# ======================================================================

set tile_master  [[ord::get_db] findMaster dms_tile]
set line_master  [[ord::get_db] findMaster fakeram_256x64]
set bank_master  [[ord::get_db] findMaster fakeram_256x128]
set tile_width   [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height  [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width   [ord::dbu_to_microns [$line_master getWidth]]
set line_height  [ord::dbu_to_microns [$line_master getHeight]]
set bank_height  [ord::dbu_to_microns [$bank_master getHeight]]

set row_height   0.270
set macro_grid   0.432
set halo         2.0
set pin_channel  7.0
set tile_channel 4.0
set spine        10.0
set collector    30.0
set utilization  0.54

# place_macro moves a macro by up to one track pitch to put its pins on
# the tracks, so the north row starts a little below the top edge.
set die_height   [snap [expr {2 * $tile_height + $spine + 0.1}] $row_height]
set north_y      [expr {$die_height - $tile_height - 0.1}]

# The hub logic fills one box over the west column's SRAMs, from their
# halo to the top edge, beside the pass-through stage 1 strip on the west
# edge. The west column is widened when the two need more than its width.
set pair_column  [expr {2 * ($halo + $sram_width) + $pin_channel}]
set level_1      [snap [expr {$line_height + 2 * $halo}] $macro_grid]
set hub_box_y    [snap [expr {$level_1 + $line_height + $halo}] $row_height]
set endcap_width [ord::dbu_to_microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
set flop_width   [ord::dbu_to_microns [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_L] getWidth]]
set west_stage_width [snap [expr {2 * $flop_width + $endcap_width}] 0.054]
set hub_box_x    [snap [expr {$west_stage_width + $member_area(hub) / $utilization / ($die_height - $hub_box_y) + $endcap_width}] 0.054]
set west_column  [expr {max($pair_column, $hub_box_x)}]
set hub_width    [expr {$west_column + $pair_column}]
# The box sized at 54% from the synthesis came out at 62.5% on the final
# top of run 13, with the clock tree, repair and hold cells, and 21 of
# top run 15's 44 router violations stood in it by the SRAMs' read data.
# It takes the west column's whole width (33.9 to 40.9 um on top run
# 15's floorplan), which changes no macro.
set hub_box_x    $west_column

set tiles_x      [snap [expr {$hub_width + 0.5}] $macro_grid]
set tile_pitch   [snap [expr {$tile_width + $tile_channel}] $macro_grid]
set tiles_end    [expr {$tiles_x + 3 * $tile_pitch + $tile_width}]
set die_width    [snap [expr {$tiles_end + $collector}] $macro_grid]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl


# ======================================================================
# Tiles
# ======================================================================

for {set column 0} {$column < 4} {incr column} {
    set x [expr {$tiles_x + $column * $tile_pitch}]
    place_macro -macro_name u_tile_$column -location [list $x $north_y] -orientation MX
    place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x 0] -orientation R0
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dms_tile"} { $inst setPlacementStatus FIRM }
}

# ======================================================================
# SRAM pair columns
# ======================================================================

# Each pair faces a shared pin channel: the west SRAM is mirrored (MY)
# so that its pin edge looks east, the east one stays R0.
proc place_pair {west east x y} {
    global sram_width pin_channel halo
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $sram_width + $pin_channel}] $y] -orientation R0
    foreach name [list $west $east] {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }

    # The halos stand on the outer sides only, the pin channel keeps
    # its whole width for rows.
    odb::dbBox_create [[ord::get_db_block] findInst $west] [um $halo] [um $halo] [um 0.5] [um $halo]
    odb::dbBox_create [[ord::get_db_block] findInst $east] [um 0.5] [um $halo] [um $halo] [um $halo]
}

proc srams_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

set lines [srams_of fakeram_256x64]
set banks [srams_of fakeram_256x128]
if {[llength $lines] != 6 || [llength $banks] != 4} {
    error "expected 6 line buffers and 4 weight banks, found [llength $lines] and [llength $banks]"
}

# West column: two line-buffer pairs at the south end; the hub logic
# takes its spare height in the north.
set west_x  $halo
set east_x  [expr {$west_column + $halo}]
place_pair [lindex $lines 2] [lindex $lines 3] $west_x 0
place_pair [lindex $lines 4] [lindex $lines 5] $west_x $level_1

# East column: one line-buffer pair, then banks 2 and 3 (phases 8 to
# 15) and banks 0 and 1 (phases 0 to 7), which meet by the spine's mouth.
# The banks' gap lines up with the spine, so that the spine's nets leave
# the hub on M2 to M4. With the gap 11 um south of the spine, they
# crossed bank 0's south end on M6 and came down at its edges, where 54
# of the ECO router's 56 violations stood (top run 17).
set bank_low [expr {floor(($tile_height - $bank_height) / $macro_grid) * $macro_grid}]
set level_2  [snap $north_y $macro_grid]
place_pair [lindex $lines 0] [lindex $lines 1] $east_x 0
place_pair [lindex $banks 2] [lindex $banks 3] $east_x $bank_low
place_pair [lindex $banks 0] [lindex $banks 1] $east_x $level_2

set east_top [expr {$level_2 + $bank_height + $halo}]

# ======================================================================
# Fenced regions
# ======================================================================

# Hub and pass-through stage 1: the box over the west column, with stage 1
# in a strip along the west edge, two scan flops wide after the end cap
# The strip is filled to 18% only: the hold buffers of the 257 input
# paths stand in it too. At 54% it reached 83% (top run 7), at 40%
# 83.1% again on the final top of run 13, and at 25% 66.3% on top run
# 17's, where top run 18's hold cells at global route found it full and
# went up to 85.8 um away.
set west_stage_fill  0.18
set west_stage_high  [snap [expr {$member_area(west_stage) / $west_stage_fill / ($west_stage_width - $endcap_width)}] $row_height]
set west_stage_y     [snap [expr {($hub_box_y + $die_height - $west_stage_high) / 2}] $row_height]
set west_stage_box   [list 0 $west_stage_y $west_stage_width [expr {$west_stage_y + $west_stage_high}]]
set hub_box          [list $west_stage_width $hub_box_y $hub_box_x $die_height]

# SRAM pin channels stay open for the hold buffers on the SRAM inputs.
set pin_channels [list \
    [list [expr {$west_x + $sram_width}] 0 [expr {$west_x + $sram_width + $pin_channel}] [expr {$hub_box_y - $halo}]] \
    [list [expr {$east_x + $sram_width}] 0 [expr {$east_x + $sram_width + $pin_channel}] $east_top]]

# Collector and pass-through stage 2: the east column, as a comb of
# stripes over the whole height, filled to 40% only. Every one of the
# 1,536 result bits drops from M6 to a cell pin here, and at 15 um wide
# and 54% the stripes' M2 to M4 could not be routed (top run 7). The 8 x 192 result bits leave the tiles'
# east edges over the full height of both rows, and a collector packed
# around the spine would draw them all into the rows' spine-side M6
# tracks (overflow at the east end of both rows in top run 4).
set collector_x       [snap [expr {$tiles_end + 0.5}] 0.054]
set collector_width   [expr {$die_width - $collector_x}]
set collector_stripes 12
# At 45% the stripes reached 52.3% on the final top of run 13, and the
# router's violations gathered in their eastern third (top runs 13 and
# 15), so they start at 40%.
set collector_fill    0.40
set collector_pitch   [expr {$die_height / $collector_stripes}]
set stripe_height     [snap [expr {$member_area(collector) / $collector_fill / $collector_width / $collector_stripes}] $row_height]
set collector_boxes {}
for {set stripe 0} {$stripe < $collector_stripes} {incr stripe} {
    set y [snap [expr {($stripe + 0.5) * $collector_pitch - $stripe_height / 2}] $row_height]
    lappend collector_boxes [list $collector_x $y $die_width [expr {$y + $stripe_height}]]
}
set collector_y      [lindex $collector_boxes 0 1]
set collector_height [expr {[lindex $collector_boxes end 3] - $collector_y}]

proc create_fence {name boxes pattern} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[member_of [$inst getName]] ne $pattern} continue
        $group addInst $inst
        incr count
    }
    puts [format "fence %-10s %6d cells" $name $count]
}

create_fence hub        [list $hub_box] hub
create_fence west_stage [list $west_stage_box] west_stage
create_fence collector  $collector_boxes collector

# Repeater strips: open rows in the middle of the spine and of every
# channel between tiles, for the buffers of the long buses.
set spine_strip   2.7
set channel_strip 1.62
set spine_y      [snap [expr {$die_height / 2 - $spine_strip / 2}] $row_height]
set strips [list [list $tiles_x $spine_y $collector_x [expr {$spine_y + $spine_strip}]]]
for {set column 0} {$column < 3} {incr column} {
    set x [snap [expr {$tiles_x + $column * $tile_pitch + $tile_width + ($tile_pitch - $tile_width - $channel_strip) / 2}] 0.054]
    lappend strips [list $x 0 [expr {$x + $channel_strip}] $tile_height]
    lappend strips [list $x $north_y [expr {$x + $channel_strip}] $die_height]
}

# The placement stage hands new buffers to the fences, and needs the
# strips for that.
odb::dbStringProperty_create [ord::get_db_block] repeater_strips $strips
odb::dbStringProperty_create [ord::get_db_block] pin_channels $pin_channels

# ======================================================================
# Placement blockages
# ======================================================================

# Every free spot outside the fences and strips is blocked, so that the
# top's logic stays packed at its planned density and the rest of the
# area stays for routing.
set open_boxes [concat [list $hub_box $west_stage_box] $collector_boxes $strips $pin_channels]

# Macros hold no rows, so they need no blockage, and the global placer
# would count a blockage on top of a macro twice.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set kept_boxes [concat $open_boxes $macro_boxes]

set xs [list 0 $die_width]
set ys [list 0 $die_height]
foreach box $kept_boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max(0.0, min($die_width, $x0))}] [expr {max(0.0, min($die_width, $x1))}]
    lappend ys [expr {max(0.0, min($die_height, $y0))}] [expr {max(0.0, min($die_height, $y1))}]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set blocked_area 0.0
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    set start ""
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set x [lindex $xs $i]
        set open 1
        if {$i < [llength $xs] - 1} {
            set xc [expr {($x + [lindex $xs [expr {$i + 1}]]) / 2}]
            set yc [expr {($y0 + $y1) / 2}]
            set open 0
            foreach box $kept_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$xc > $bx0 && $xc < $bx1 && $yc > $by0 && $yc < $by1} { set open 1; break }
            }
        }
        if {!$open && $start eq ""} { set start $x }
        if {$open && $start ne ""} {
            odb::dbBlockage_create [ord::get_db_block] [um $start] [um $y0] [um $x] [um $y1]
            set blocked_area [expr {$blocked_area + ($x - $start) * ($y1 - $y0)}]
            set start ""
        }
    }
}

# ======================================================================
# Taps
# ======================================================================

# Rows stop just short of every tile, so that the 4 um channels between
# tiles keep rows for repeaters. The SRAMs carry their own 2 um halos.
# Rows are kept only where they lie wholly inside a fence, strip or pin
# channel, so that no tap stands under a placement blockage.
set row_halo 0.5
set block    [ord::get_db_block]
set site     [expr {[um 0.054]}]
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low  [ord::dbu_to_microns [$box yMin]]
    set row_high [ord::dbu_to_microns [$box yMax]]
    set spans {}
    foreach open $open_boxes {
        lassign $open x0 y0 x1 y1
        if {$row_low < 1e-6} break
        if {$row_low < $y0 - 1e-6 || $row_high > $y1 + 1e-6} continue
        set start [expr {max([$box xMin], int(ceil(double([um $x0]) / $site)) * $site)}]
        set end   [expr {min([$box xMax], int(floor(double([um $x1]) / $site)) * $site)}]
        if {$end - $start >= 4 * $site} { lappend spans [list $start $end] }
    }
    set name   [$row getName]
    set orient [$row getOrient]
    set master [$row getSite]
    set row_y  [$box yMin]
    odb::dbRow_destroy $row
    foreach span $spans {
        lassign $span start end
        odb::dbRow_create $block ${name}_[incr row_count] $master $start $row_y $orient HORIZONTAL \
            [expr {($end - $start) / $site}] $site
    }
}
# The first row is left out, and the core starts one row above the die's
# south edge, where the macros of the south row stand. A row at y = 0 has
# its VSS rail on the edge, where the grid puts no via on it (40 cells cut
# off from VSS in top run 7). The legalizer counts rows from the core's
# edge, so the core must start at the first row.
$block setCoreArea [odb::new_Rect 0 [um $row_height] [um $die_width] [um $die_height]]

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo

# Utilization over the fences and repeater strips; the pin channels are
# kept clear for hold buffers and count apart.
set fenced_area 0.0
foreach box [concat [list $hub_box $west_stage_box] $collector_boxes $strips] {
    lassign $box x0 y0 x1 y1
    set fenced_area [expr {$fenced_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set channel_area 0.0
foreach box $pin_channels {
    lassign $box x0 y0 x1 y1
    set channel_area [expr {$channel_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area [expr {$member_area(hub) + $member_area(west_stage) + $member_area(collector) + $member_area(strips)}]
puts [format "outline %.3f x %.3f um, aspect %.2f, west column %.2f um, hub %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $west_column $hub_width]
puts [format "top cells %.0f um2 in %.0f um2 of fences and strips (%.1f%%), pin channels %.0f um2, %.0f um2 blocked" \
    $cell_area $fenced_area [expr {100 * $cell_area / $fenced_area}] $channel_area $blocked_area]
foreach {name boxes} [list hub [list $hub_box] west_stage [list $west_stage_box] collector $collector_boxes] {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    puts [format "  %-10s %7.1f um2 of cells in %7.1f um2 (%d box(es), each %.1f x %.1f um), %.1f%%" \
        $name $member_area($name) $area [llength $boxes] [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
        [expr {100 * $member_area($name) / $area}]]
}

# ======================================================================
# Pins
# ======================================================================

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# The pass-through is split by row: bits 0 to 127 cross over the north
# tiles, bits 128 to 255 over the south tiles.
set stage_low  [lindex $west_stage_box 1]
set stage_mid  [expr {$stage_low + $west_stage_high / 2}]
set stage_high [lindex $west_stage_box 3]
set north_pt_in  [concat pt_in_valid [lrange [bus pt_in_data 256] 0 127]]
set south_pt_in  [lrange [bus pt_in_data 256] 128 255]
set mosaic       [concat mos_valid mos_ready mos_sof mos_eol [bus mos_data 48]]
set_io_pin_constraint -region left:$stage_mid-$stage_high -pin_names $north_pt_in
set_io_pin_constraint -region left:$stage_low-$stage_mid -pin_names $south_pt_in
set_io_pin_constraint -region left:[expr {$stage_high + 2}]-[expr {$die_height - 2}] -pin_names $mosaic

set north_pt_out [concat pt_out_valid [lrange [bus pt_out_data 256] 0 127]]
set south_pt_out [lrange [bus pt_out_data 256] 128 255]
set band         [concat band_valid band_ready [bus band_data 192] [bus band_row 11] [bus band_col 11]]
# East pins stay beside the collector comb, which holds the output
# registers of both interfaces, over its whole span.
set east_span $collector_height
set east_low  [expr {$collector_y + ($collector_height - $east_span) / 2}]
set east_step [expr {$east_span / 3}]
set east_1    [expr {$east_low + $east_step}]
set east_2    [expr {$east_low + 2 * $east_step}]
set_io_pin_constraint -region right:$east_2-[expr {$east_low + $east_span}] -pin_names $north_pt_out
set_io_pin_constraint -region right:$east_1-$east_2 -pin_names $band
set_io_pin_constraint -region right:$east_low-$east_1 -pin_names $south_pt_out

set register_port [concat cfg_req cfg_we cfg_ack [bus cfg_addr 16] [bus cfg_wdata 32] [bus cfg_rdata 32]]
set_io_pin_constraint -region top:2-[expr {$pair_column - 2}] -pin_names $register_port
set_io_pin_constraint -region top:[expr {$pair_column}]-[expr {$hub_width}] \
    -pin_names {core_clk cfg_clk core_rst_n cfg_rst_n}

set scan [concat scan_en [bus scan_in 21] [bus scan_out 21]]
set_io_pin_constraint -region bottom:2-[expr {$hub_width - 2}] -pin_names $scan

# ======================================================================
# Power grid
# ======================================================================

if {[file exists [file dirname [info script]]/pdn.tcl]} {
    source [file dirname [info script]]/pdn.tcl
}

# ======================================================================
# Pin placement
# ======================================================================

# The pins go in after the grid. Every M5 strap of the hub and of the
# SRAM columns runs to the top or bottom edge, and the pin placer does
# not see them: in top run 13 the extra pair at the hub's east edge
# shorted cfg_req, and in top run 16, with that pair moved, the regular
# VSS strap at x = 38.0 um shorted cfg_addr[3] and cfg_wdata[22] and
# crowded cfg_addr[9]. No pin goes within 0.3 um of an M5 strap that
# reaches its edge.
proc strap_exclusions {clearance} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set reach [ord::microns_to_dbu 0.05]
    set spans {top {} bottom {}}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}]
                set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]
                if {[$box yMax] >= [$die yMax] - $reach} { dict lappend spans top [list $x0 $x1] }
                if {[$box yMin] <= [$die yMin] + $reach} { dict lappend spans bottom [list $x0 $x1] }
            }
        }
    }
    set options {}
    dict for {edge list} $spans {
        set merged {}
        foreach span [lsort -real -index 0 $list] {
            lassign $span x0 x1
            if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        foreach span $merged {
            lappend options -exclude [format "%s:%.3f-%.3f" $edge {*}$span]
        }
        puts [format "pins: %d M5 strap spans kept clear on the %s edge" [llength $merged] $edge]
    }
    return $options
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    {*}[strap_exclusions 0.3]

write_def $build/2_floorplan.def
write_db $build/2_floorplan.odb
