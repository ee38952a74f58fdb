# ----------------------------------------------------------------------
# setup.tcl    Libraries, corners and wire models of the top
# ----------------------------------------------------------------------

source flow/common/util.tcl

set platform  $::env(PLATFORM_DIR)
set build     $::env(TOP_DIR)
set libs      $platform/lib/NLDM
set_thread_count $::env(NUM_CORES)

# The SS libraries lack some arcs that the FF ones have, and OpenSTA
# warns for each of them.
suppress_message STA 1111
suppress_message STA 1212

# ======================================================================
# Physical views
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)

# ======================================================================
# Timing views
# ======================================================================

# Slow and fast for the stages; a view of the top is written with one
# corner alone (TOP_CORNERS).
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : {slow fast}}]
set corner_tags {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $libs/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
    # The SRAMs have a typical view only, which serves every corner.
    read_liberty -corner $corner $libs/fakeram_256x64.lib
    read_liberty -corner $corner $libs/fakeram_256x128.lib
    read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}

# ======================================================================
# Cells kept from repair
# ======================================================================

# As in the tile: the cells the platform bars (the *xp* delay cells among
# them), the flip-flop without a scan twin, and the clock gates. Without
# this list the top's hold repair took HB4xp67 delay cells, which are
# three times slower at SS than at FF: four of them on one path cost
# 700 ps of setup at SS (third tree of top run 9), and top run 7's final
# netlist held 4,031. The list needs a linked design, so each stage that
# repairs calls this after read_db.
proc apply_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

# ======================================================================
# Wire models
# ======================================================================

proc set_top_wire_rc {} {
    source $::platform/setRC.tcl
    # Clock nets run on M5, whose resistance is far below the
    # platform's estimate for clock wires.
    set_wire_rc -clock -layer M5
}
