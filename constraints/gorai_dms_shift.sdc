# ----------------------------------------------------------------------
# gorai_dms_shift.sdc    Top-level constraints, scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# Both clocks shift at 100 MHz.
set core_period 10000.0
set cfg_period  10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# scan_en is left free, so that its net is timed into the SE pin of every
# scan flip-flop, the test enable of every clock gate and the tiles' scan_en
# pins. Both of its values then stand, and the shift paths through the scan
# inputs are timed with the functional ones.

# ======================================================================
# Drivers, loads and derates
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the
# derate of the cells that have one view per corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Mosaic input (west)
set mos_inputs [get_ports {mos_valid mos_sof mos_eol mos_data[*]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $mos_inputs
set_input_delay  {*}$core_outside -min 0 $mos_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports mos_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mos_ready]

# Pass-through (west in, east out)
set pt_inputs  [get_ports {pt_in_valid pt_in_data[*]}]
set pt_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $pt_inputs
set_input_delay  {*}$core_outside -min 0 $pt_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $pt_outputs
set_output_delay {*}$core_outside -min 0 $pt_outputs

# Band output (east)
set band_outputs [get_ports {band_valid band_data[*] band_row[*] band_col[*]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports band_ready]
set_input_delay  {*}$core_outside -min 0 [get_ports band_ready]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $band_outputs
set_output_delay {*}$core_outside -min 0 $band_outputs

# Register port (north)
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay  {*}$cfg_outside -max [expr {0.40 * $cfg_period}] $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan (south)
set scan_core_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]
    scan_out[19]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $scan_core_inputs
set_input_delay  {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay  {*}$cfg_outside -max [expr {0.40 * $cfg_period}] [get_ports {scan_in[20]}]
set_input_delay  {*}$cfg_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[20]}]

# Resets (north)
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside  -max [expr {0.40 * $cfg_period}]  [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside  -min 0 [get_ports cfg_rst_n]

# ======================================================================
# Asynchronous inputs and the register-port crossing
# ======================================================================

# Both reset pins are asynchronous and reach only the first stage of a
# reset synchronizer. Each is bounded to one period of its own clock,
# external delay included, and keeps the hold check of a clocked port.
# The external delay counts from the registers' mean clock arrival, which
# the bound leaves out, so the bound is that arrival plus one period.
# With the flow's two corners loaded, the slow corner's arrival is taken.
if {[catch {mean_clock_arrival core_clk} core_mean]} { set core_mean [mean_clock_arrival core_clk slow] }
if {[catch {mean_clock_arrival cfg_clk} cfg_mean]}   { set cfg_mean  [mean_clock_arrival cfg_clk slow] }
set_max_delay [expr {$core_period + $core_mean}] -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay [expr {$cfg_period + $cfg_mean}]   -ignore_clock_latency -from [get_ports cfg_rst_n]

# Chains never mix the two domains, so only the register-port bridge
# crosses, as in functional mode. The clocks keep no phase relation in
# shift either, so each crossing is bounded to one shift period and hold
# is not checked across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
