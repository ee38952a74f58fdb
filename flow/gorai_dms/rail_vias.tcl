# ----------------------------------------------------------------------
# rail_vias.tcl    Vias between M1 and M2 on rails that have none
# ----------------------------------------------------------------------
# pdngen puts one array of V1 cuts along every M1 and M2 follow-pin pair,
# except on the rows of the stage-1 strip at the west edge (x = 0 to
# 3.456 um): on the floorplan of top run 10, 263 rail segments, every one
# of that strip's, had no V1, also with the rows started one site in from
# the edge. Their cells then drew their current along M1 to the hub's
# rows, and the static drop on VDD rose from 6 mV at x = 5.5 um to 15.3
# mV at the edge (sign-off of top run 10's ECO database, 2.19% against
# 2.0%). This file gives each such segment an array shaped like
# pdngen's own (18 nm cuts at a 36 nm pitch, from an existing via's
# parameters), and stops if the block has no array to copy.

proc rail_via_key {y} { return $y }

proc add_rail_vias {} {
    set block [ord::get_db_block]
    set m1 [[ord::get_db_tech] findLayer M1]
    set template ""
    foreach via [$block getVias] {
        if {[string match via1_2_* [$via getName]]} { set template $via; break }
    }
    if {$template eq ""} {
        utl::error FLW 51 "no M1 to M2 rail via in the block to copy"
    }
    set params [$template getViaParams]
    set pitch  [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set added 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            # Follow-pin segments on M1, and the spans of V1 arrays, by y
            set segments {}
            array unset spans
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || ![string match via1_2_* [$via getName]]} continue
                    lappend spans([expr {([$box yMin] + [$box yMax]) / 2}]) [list [$box xMin] [$box xMax]]
                } elseif {[$box getTechLayer] eq $m1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend segments [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
            foreach segment $segments {
                lassign $segment x0 x1 y
                set covered 0
                if {[info exists spans($y)]} {
                    foreach span $spans($y) {
                        lassign $span a b
                        if {$a < $x1 && $b > $x0} { set covered 1; break }
                    }
                }
                if {$covered} continue
                set cuts [expr {($x1 - $x0) / $pitch}]
                if {$cuts < 2} continue
                set name via1_2_[expr {$x1 - $x0}]_rail_${cuts}
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_create $block $name]
                    $via setViaGenerateRule [$template getViaGenerateRule]
                    $params setNumCutCols $cuts
                    $params setNumCutRows 1
                    $via setViaParams $params
                }
                odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] $y FOLLOWPIN
                incr added
            }
        }
    }
    puts "rail vias: $added M1 to M2 arrays added"
    return $added
}
