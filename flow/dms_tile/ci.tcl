# ----------------------------------------------------------------------
# ci.tcl    CI checks of the globally placed tile
# ----------------------------------------------------------------------

source flow/dms_tile/setup.tcl
source flow/common/ci_check.tcl

load_tile $::env(TILE_CI_DB)
read_constraints $::env(TILE_FUNC_SDC)

ci_check_constraints func
ci_check_macros
ci_check_supplies {VDD VSS}
ci_verdict
