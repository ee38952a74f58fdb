# ----------------------------------------------------------------------
# scan_shift_sim.tcl    Netlist and chain ends for the shift simulation
# ----------------------------------------------------------------------
# Usage: SCAN_DB=X.odb SCAN_NETLIST=X.v SCAN_ENDS=X.ends \
#        openroad -exit scripts/scan_shift_sim.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Physical-only cells have no model and no function, so they are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP* FILLERxp5*} $::env(SCAN_NETLIST)

# ======================================================================
# Chain ends
# ======================================================================

# Each scan output is traced back through buffers and inverters to the
# cell that drives it: the last flop of a chain, or a tile's scan output.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

set ends [open $::env(SCAN_ENDS) w]
set ports 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    incr ports
    set net [$bterm getNet]
    set inversions 0
    set found "none - -"
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} {
            if {[llength [$net getBTerms]] > 1} { set found "port - -" }
            break
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
            if {[regexp {^INV} $master]} { incr inversions }
            set net "NULL"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set net [$input getNet] }
            }
            continue
        }
        set found [list [$inst getName] $master [[$iterm getMTerm] getName]]
        break
    }
    puts $ends [format "%d %s %d" $chain [join $found " "] $inversions]
}
close $ends
puts "scan_shift_sim: $ports scan outputs traced"
