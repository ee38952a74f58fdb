# ----------------------------------------------------------------------
# ci.tcl    CI checks of the top's floorplan
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source flow/common/ci_check.tcl

read_db $::env(TOP_CI_DB)

# The chains are stitched in placement, so every scan input is still
# open here and check_setup would list it. The top's constraints are
# judged on its synthesized netlist by signoff run --early (make
# ci-early).
ci_check_macros
ci_check_supplies {VDD VSS}
ci_verdict
