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
# Timing views, slow and fast
# ======================================================================

define_corners slow fast
foreach {corner tag date} {slow SS 211120 fast FF 211120} {
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $libs/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
    # The SRAMs have a typical view only, which serves both corners.
    read_liberty -corner $corner $libs/fakeram_256x64.lib
    read_liberty -corner $corner $libs/fakeram_256x128.lib
}
read_liberty -corner slow $::env(TILE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_LIB_FAST)

# ======================================================================
# Wire models
# ======================================================================

proc set_top_wire_rc {} {
    source $::platform/setRC.tcl
    # Clock nets run on M5, whose resistance is far below the
    # platform's estimate for clock wires.
    set_wire_rc -clock -layer M5
}
