# ----------------------------------------------------------------------
# dms_tile_shift.sdc   CNN tile constraints, scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

set period [get_property [get_clocks core_clk] period]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# scan_en is left free, so that its net is timed into the SE pin of every
# scan flip-flop and the test enable of every clock gate. Both of its
# values then stand, and the shift paths through the scan inputs are timed
# with the functional ones.

# ======================================================================
# Variation
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ======================================================================
# Drivers and loads
# ======================================================================

# The timing views are written without input drivers, because
# write_timing_model folds a port's driving cell, the clock's included,
# into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output drives a net of the top. On the sign-off parasitics of top
# run 11 (SS) those nets carried up to 32.6 fF (the results of tiles 2
# and 6, which cross the next tile's column on M6 to the collector) and
# 18 to 21 fF for half of them: the outputs are timed and sized at 35 fF.
set_load 35 [all_outputs]

# ======================================================================
# Core interface (wgt_, ctl_, win_, set_, rst_n, res_)
# ======================================================================

# Every port has 40% of the shift clock, counted from the mean clock
# arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {rst_n wgt_data* ctl_* win_data* set_*}]
set_input_delay  {*}$outside -max [expr {0.40 * $period}] $core_inputs
set_input_delay  {*}$outside -min 0                       $core_inputs

set core_outputs [get_ports res_data*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $core_outputs
set_output_delay {*}$outside -min 0                       $core_outputs

# ======================================================================
# Scan interface (scan_)
# ======================================================================

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay  {*}$outside -min 0                       $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0                       $scan_outputs
