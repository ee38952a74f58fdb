# ----------------------------------------------------------------------
# flat_timing.tcl    Timing across the tile boundary, flat and by level
# ----------------------------------------------------------------------
# Usage: FLAT_VIEW=flat|top|tile FLAT_CORNER=slow|fast FLAT_OUT=DIR
#        FLAT_TOP_NETLIST=top.v FLAT_TILE_NETLIST=tile.v
#        FLAT_TOP_SPEF=top.spef|none FLAT_TILE_SPEF="tile.spef", eight files or none
#        [FLAT_TILE_LIB=tile.lib] [FLAT_PROPAGATED=1]
#        sta -exit scripts/flat_timing.tcl

proc stop {message} {
    puts "FLAT TIMING FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { stop "$name is not set" }
    return $default
}

proc input_file {path} {
    if {![file isfile $path]} { stop "$path is missing" }
    return $path
}

set view   [setting FLAT_VIEW]
set corner [setting FLAT_CORNER]
set out    [setting FLAT_OUT]
set tiles  {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
if {$view ni {flat top tile}} { stop "FLAT_VIEW is $view, not flat, top or tile" }
if {$corner ni {slow fast}} { stop "FLAT_CORNER is $corner, not slow or fast" }
file mkdir $out

# ======================================================================
# Libraries
# ======================================================================

set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set libs     $platform/lib/NLDM
set code     [dict get {slow SS fast FF} $corner]

suppress_msg 1111
suppress_msg 1212

foreach flavor {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty [input_file $libs/asap7sc7p5t_${group}_${flavor}_${code}_nldm_211120.lib.gz]
    }
    read_liberty [input_file $libs/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz]
    read_liberty [input_file $libs/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib]
}
read_liberty [input_file $libs/fakeram_256x64.lib]
read_liberty [input_file $libs/fakeram_256x128.lib]

# ======================================================================
# Design and parasitics
# ======================================================================

# The top links its tile copies to the tile's netlist (flat) or to the
# tile's timing view (top). Each SPEF that is named must be read.
switch $view {
    flat {
        read_verilog [input_file [setting FLAT_TILE_NETLIST]]
        read_verilog [input_file [setting FLAT_TOP_NETLIST]]
        link_design gorai_dms
    }
    top {
        read_liberty [input_file [setting FLAT_TILE_LIB]]
        read_verilog [input_file [setting FLAT_TOP_NETLIST]]
        link_design gorai_dms
    }
    tile {
        read_verilog [input_file [setting FLAT_TILE_NETLIST]]
        link_design dms_tile
    }
}

# Parasitics are left out only where "none" is written out.
set parasitics "none"
set top_spef  [expr {$view eq "tile" ? "none" : [setting FLAT_TOP_SPEF]}]
set tile_spef [expr {$view eq "top" ? "none" : [setting FLAT_TILE_SPEF]}]
if {$view in {flat top} && $top_spef ne "none"} {
    read_spef [input_file $top_spef]
    set parasitics "top"
}
if {$tile_spef ne "none"} {
    if {$view eq "tile"} {
        read_spef [input_file [lindex $tile_spef 0]]
        set parasitics "tile"
    } elseif {$view eq "flat"} {
        if {[llength $tile_spef] ni {1 8}} { stop "FLAT_TILE_SPEF names [llength $tile_spef] files, not 1 or 8" }
        foreach tile $tiles {
            set path [lindex $tile_spef [expr {[llength $tile_spef] == 1 ? 0 : [lsearch $tiles $tile]}]]
            read_spef -path $tile [input_file $path]
        }
        lappend parasitics "8 tiles"
    }
}

# ======================================================================
# Constraints
# ======================================================================

# After the clock tree the SDC propagates the clocks. The tile alone is
# timed by its own SDC; the flat design and the top by the top's.
if {[setting FLAT_PROPAGATED 0]} { set ::clock_tree_built 1 }
set sdc [expr {$view eq "tile" ? [setting FLAT_TILE_SDC constraints/dms_tile_func.sdc] \
                               : [setting FLAT_TOP_SDC constraints/gorai_dms_func.sdc]}]
source [input_file $sdc]

# The pins of every copy's edge, data or scan, clock aside
proc edge_pins {direction kind} {
    set pins {}
    foreach tile $::tiles {
        foreach pin [get_pins $tile/* -filter "direction == $direction"] {
            set name [get_property $pin name]
            if {$name eq "core_clk"} continue
            if {[string match scan_* $name] == ($kind eq "scan")} { lappend pins $pin }
        }
    }
    return $pins
}

# ======================================================================
# Figures
# ======================================================================

proc slack_ps {path_ends} {
    if {![llength $path_ends]} { return "none" }
    return [format %.1f [get_property [lindex $path_ends 0] slack]]
}

proc worst {side args} {
    return [slack_ps [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]]
}

set figures [dict create]
foreach {side name} {max setup min hold} {
    dict set figures ${name}_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    dict set figures ${name}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Registers inside the tiles, and paths that cross a tile's edge
set tile_registers {}
foreach cell [all_registers -cells] {
    if {$view eq "tile" || [string match u_tile_* [get_full_name $cell]]} { lappend tile_registers $cell }
}
if {$view in {flat tile}} {
    foreach {side name} {max setup min hold} {
        dict set figures ${name}_inside_tile [worst $side -from $tile_registers -to $tile_registers]
    }
}
if {$view in {flat top}} {
    foreach kind {data scan} {
        set inputs($kind)  [edge_pins input $kind]
        set outputs($kind) [edge_pins output $kind]
        foreach {side name} {max setup min hold} {
            dict set figures ${name}_${kind}_into_tile   [worst $side -through $inputs($kind)]
            dict set figures ${name}_${kind}_out_of_tile [worst $side -through $outputs($kind)]
        }
    }
}

set file [open $out/${view}_$corner.txt w]
dict for {name value} $figures { puts $file "$name $value" }
close $file

puts "\n==== $view, $corner corner, parasitics: $parasitics"
dict for {name value} $figures { puts [format "FIGURE %-24s %10s ps" $name $value] }

# ======================================================================
# Worst paths across the tile edge
# ======================================================================

if {$view in {flat top}} {
    foreach kind {data scan} {
        foreach {side name} {max setup min hold} {
            puts "\n==== worst $name paths into a tile, $kind pins"
            report_checks -path_delay $side -through $inputs($kind) -group_path_count 5 -format end -digits 1
            puts "\n==== worst $name paths out of a tile, $kind pins"
            report_checks -path_delay $side -through $outputs($kind) -group_path_count 5 -format end -digits 1
        }
    }
    puts "\n==== worst setup path into a tile"
    report_checks -path_delay max -through $inputs(data) -format full_clock_expanded -digits 1
    puts "\n==== worst setup path out of a tile"
    report_checks -path_delay max -through $outputs(data) -format full_clock_expanded -digits 1
    puts "\n==== worst hold path into a tile"
    report_checks -path_delay min -through $inputs(data) -format full_clock_expanded -digits 1
}

# ======================================================================
# Worst paths of the whole design
# ======================================================================

if {$view eq "flat"} {
    puts "\n==== worst setup path"
    report_checks -path_delay max -format full_clock_expanded -digits 1
    puts "\n==== worst hold path"
    report_checks -path_delay min -format full_clock_expanded -digits 1
}

# ======================================================================
# Flat against the levels
# ======================================================================

# The flat run is compared with the tile alone and the top on the tile's
# timing view, whose figures the two earlier sessions wrote.
if {$view eq "flat"} {
    set levels [dict create]
    foreach level {tile top} {
        set path $out/${level}_$corner.txt
        if {![file isfile $path]} { stop "$path is missing: run the $level view at the $corner corner first" }
        set stream [open $path]
        foreach line [split [string trim [read $stream]] \n] {
            lassign $line name value
            dict set levels $level $name $value
        }
        close $stream
    }
    # Each row: the levels shown, and those it is compared with
    set rows {
        setup_wns         {tile top} {tile top}
        setup_tns         {tile top} top
        hold_wns          {tile top} {tile top}
        hold_tns          {tile top} top
        setup_inside_tile tile       tile
        hold_inside_tile  tile       tile
        setup_data_into_tile   top   top
        hold_data_into_tile    top   top
        setup_data_out_of_tile top   top
        hold_data_out_of_tile  top   top
        setup_scan_into_tile   top   top
        hold_scan_into_tile    top   top
        setup_scan_out_of_tile top   top
        hold_scan_out_of_tile  top   top
    }
    set report [open $out/difference_$corner.txt w]
    set header [format "%-24s %10s %10s %10s %10s" figure tile top flat "flat-level"]
    puts "\n==== flat against the levels, $corner corner (ps)"
    puts $header
    puts $report $header
    foreach {name shown compared} $rows {
        set values {}
        set level {}
        foreach source {tile top} {
            set value "-"
            if {$source in $shown && [dict exists $levels $source $name]} {
                set value [dict get $levels $source $name]
            }
            lappend values $value
            if {$source in $compared && $value ni {- none}} { lappend level $value }
        }
        set flat [dict get $figures $name]
        set difference "-"
        if {[llength $level] && $flat ne "none"} {
            set difference [format %+.1f [expr {$flat - [tcl::mathfunc::min {*}$level]}]]
        }
        set line [format "%-24s %10s %10s %10s %10s" $name {*}$values $flat $difference]
        puts $line
        puts $report $line
    }
    close $report
}

# ======================================================================
# Verdict
# ======================================================================

# The flat session's worst setup and hold slack, which neither level's
# sign-off sees, must be met; the step fails on a miss, after its
# figures and the comparison above are written.
if {$view eq "flat"} {
    set misses {}
    foreach name {setup_wns hold_wns} {
        set value [dict get $figures $name]
        if {![string is double -strict $value]} { stop "$name is '$value', not a slack" }
        if {$value < 0} { lappend misses "$name $value ps" }
    }
    if {[llength $misses]} {
        puts "FLAT TIMING MISS at the $corner corner: [join $misses {, }]"
        exit 1
    }
    puts "FLAT TIMING PASS at the $corner corner"
}
