# ----------------------------------------------------------------------
# floorplan.tcl    Outline, pins, taps, grid and scan flops
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl
source flow/common/scan_swap.tcl

load_tile $tile_dir/1_synth.v
read_constraints $::env(TILE_FUNC_SDC)
report_cells synth

# ======================================================================
# Scan flops
# ======================================================================

# Swapped ahead of the outline, so that the scan flops count in its area.
scan_swap scan_en
report_cells scan

# ======================================================================
# Outline
# ======================================================================

set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_width  [expr {[cell_area] / $utilization / $core_height}]
set die_width   [expr {ceil(($core_width + 2 * $core_margin_x) / $width_grid) * $width_grid}]
set core_box    [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl

puts [format "FIGURE die_width_um    %.3f" $die_width]
puts [format "FIGURE die_height_um   %.3f" $die_height]
puts [format "FIGURE floorplan_util  %.1f" \
    [expr {100.0 * [cell_area] / (($die_width - 2 * $core_margin_x) * $core_height)}]]

# ======================================================================
# Taps
# ======================================================================

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# ======================================================================
# Power grid
# ======================================================================

source flow/dms_tile/pdn.tcl

# ======================================================================
# Pins
# ======================================================================

place_tile_pins

write_db $tile_dir/2_floorplan.odb
