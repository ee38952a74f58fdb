# Tile 5 is moved 20 um west after placement, onto tile 4.
# expect: macros
/if {\[\[\$inst getMaster\] getName\] eq "dms_tile"} { \$inst setPlacementStatus FIRM }/a\
    if {[$inst getName] eq "u_tile_5"} {\
        $inst setPlacementStatus PLACED\
        $inst setLocation [expr {[lindex [$inst getLocation] 0] - 20000}] [lindex [$inst getLocation] 1]\
        $inst setPlacementStatus FIRM\
    }
