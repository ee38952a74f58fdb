# ----------------------------------------------------------------------
# setup.tcl    Libraries, corners and settings of the tile stages
# ----------------------------------------------------------------------

source flow/common/util.tcl

set tile_dir $::env(TILE_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# ======================================================================
# Libraries
# ======================================================================

set vt_flavors {R L SL}

# The SS libraries lack some arcs that the FF ones have, and OpenSTA
# warns for each of them.
suppress_message STA 1111
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Slow corner first: repair works on the first corner.
set corner_codes {slow SS fast FF typical TT}
if {[info exists ::env(TILE_CORNERS)]} {
    set corners $::env(TILE_CORNERS)
} else {
    set corners {slow fast}
}
define_corners {*}$corners

foreach corner $corners {
    set code [dict get $corner_codes $corner]
    foreach vt $vt_flavors {
        set lib $platform/lib/NLDM
        foreach file [list \
            $lib/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
            $lib/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib] {
            read_liberty -corner $corner $file
        }
    }
}

# ======================================================================
# Design
# ======================================================================

# A netlist (.v) is linked, a database (.odb) is read as it is.
proc load_tile {path} {
    if {[file extension $path] eq ".v"} {
        read_verilog $path
        link_design dms_tile
    } else {
        read_db $path
    }

    # Fractional-drive cells crowd the pins, and DFFHQx4 has no scan
    # twin. The clock gates stay the wrapper's ICGx1.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

    source $::platform/setRC.tcl
}

# ======================================================================
# Tile geometry
# ======================================================================

set site          asap7sc7p5t
set utilization   0.58
# 512 rows, and a multiple of the M4 pitch, so that an MX copy keeps its
# east pins on the top's tracks. The height sets the tile's shape: two rows
# of four tiles, the hub and the collector column then give the top its
# outline of about 1.3:1 (specification, section 8).
set die_height    138.24
set core_margin_y 0.54
set core_margin_x 0.432
set width_grid    0.432
set min_layer     M2
set max_layer     M5

# ======================================================================
# Pins
# ======================================================================

# The spine side is the tile's north edge in its own coordinates: every
# input and the scan outputs face the spine, the results leave east. The
# M5 power straps are left free of pins.
proc place_tile_pins {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set north [concat [get_ports -filter "direction == input"] [get_ports scan_out*]]
    set east  [get_ports res_data*]
    set_io_pin_constraint -pin_names $north -region top:*
    set_io_pin_constraint -pin_names $east  -region right:*

    set excluded {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                set low  [expr {double([$box xMin]) / $dbu - 0.1}]
                set high [expr {double([$box xMax]) / $dbu + 0.1}]
                lappend excluded -exclude top:$low-$high
            }
        }
    }

    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 \
        -min_distance 2 -min_distance_in_tracks {*}$excluded
}
