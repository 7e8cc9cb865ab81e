# ============================================================================
# clock_census.tcl: top clock latencies and hold misses by class
# ============================================================================

# Sourced by cts.tcl, which has the corners, the tree and the constraints
# loaded and sets census_columns (tap and its registers' clock pins) and
# slice_mean (corner and the slice's mean register latency). It only
# reports, and writes one file for each call of clock_census.

proc census_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0} { return "" }
    scan [string range $text [expr {$at + 10}] end] %f:%f early late
    return [expr {($early + $late) / 2}]
}

proc census_row {label values {reference ""}} {
    set count [llength $values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    if {$reference eq ""} { set reference $mean }
    set off [expr {max($most - $reference, $reference - $least)}]
    return [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $least $mean $most $off]
}

# Start or end of a path: a port, a slice pin or a register of the top
proc census_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} { return slice }
    return register
}

proc clock_census {file} {
    global census_columns slice_mean clock_corners slice_master

    # Registers on a path from or to a port, clock ports aside
    set port_cells {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
        if {![get_property $pin is_port]} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {![get_property $pin is_port]} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
    }

    set lines {}
    foreach corner $clock_corners {
        # ------------------------------------------------------------------
        # Latencies
        # ------------------------------------------------------------------
        lappend lines "Clock arrivals at $corner (ps), off against the mean of all registers" ""
        lappend lines [format "%-22s %6s %8s %8s %8s %8s" group pins min mean max off]
        set registers {}
        set ports {}
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} { continue }
            set arrival [census_arrival $pin $corner]
            if {$arrival eq ""} { continue }
            lappend registers $arrival
            if {[dict exists $port_cells [get_full_name $cell]]} { lappend ports $arrival }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set slices {}
        foreach cell [get_cells -filter "ref_name == $slice_master" *] {
            lappend slices [census_arrival [get_pins [get_full_name $cell]/clk] $corner]
        }
        lappend lines [census_row registers $registers $mean]
        lappend lines [census_row port_registers $ports $mean]
        lappend lines [census_row slice_pins $slices]
        lappend lines ""

        # ------------------------------------------------------------------
        # Columns against their slices
        # ------------------------------------------------------------------
        # Residual: column registers' mean less slice pin and slice mean
        lappend lines [format "%-8s %8s %8s %8s %8s %8s" column registers spread slice_pin residual off]
        dict for {tap pins} $census_columns {
            set values [lmap pin $pins { census_arrival $pin $corner }]
            set own    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            set off    [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
            set cell [get_cells -quiet u_slice_$tap]
            if {[llength $cell]} {
                set pin [census_arrival [get_pins u_slice_$tap/clk] $corner]
                set residual [expr {$own - $pin - [dict get $slice_mean $corner]}]
                lappend lines [format "%-8s %8.1f %8.1f %8.1f %8.1f %8.1f" $tap $own $spread $pin $residual $off]
            } else {
                lappend lines [format "%-8s %8.1f %8.1f %8s %8s %8.1f" $tap $own $spread - - $off]
            }
        }
        lappend lines ""

        # ------------------------------------------------------------------
        # Hold misses by class
        # ------------------------------------------------------------------
        lappend lines "Hold misses at $corner by start and end (worst ends, ps)" ""
        lappend lines [format "%-24s %8s %10s %12s" class ends worst total]
        set ends {}
        set worst {}
        set total {}
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set class "[census_kind [get_property $path startpoint]] to [census_kind [get_property $path endpoint]]"
            set slack [get_property $path slack]
            dict incr ends $class
            if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
            if {![dict exists $total $class]} { dict set total $class 0.0 }
            dict set total $class [expr {[dict get $total $class] + $slack}]
        }
        foreach class [lsort [dict keys $ends]] {
            lappend lines [format "%-24s %8d %10.1f %12.1f" $class [dict get $ends $class] \
                [dict get $worst $class] [dict get $total $class]]
        }
        lappend lines ""
    }

    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
