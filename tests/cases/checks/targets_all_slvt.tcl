# ----------------------------------------------------------------------
# targets_all_slvt.tcl    Level copy with every cell in SLVT
# ----------------------------------------------------------------------
# Usage: CASE_DB=IN.odb CASE_OUT=OUT.odb openroad -exit tests/cases/checks/targets_all_slvt.tcl

read_db $::env(CASE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavor]} continue
    set master [$db findMaster ${stem}SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)
