# ============================================================================
# clock_report.tcl: clock insertion delay and skew of one level
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock report: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} {
        error "clock report: $name ($path) is missing or empty"
    }
    return $path
}

set level      [setting CLOCK_LEVEL]
set corner     [setting CLOCK_CORNER]
set out_dir    [setting CLOCK_OUT]
set database   [input_file CLOCK_DB]
set sdc_file   [input_file CLOCK_SDC]
set parasitics [setting CLOCK_PARASITICS]

if {$level ni {sge_slice sge_top}} {
    error "clock report: CLOCK_LEVEL is '$level', not sge_slice or sge_top"
}
file mkdir $out_dir
set_thread_count [setting TIMING_THREADS]

# ============================================================================
# Design
# ============================================================================
# One corner per session. The top reads the slice's timing view of the
# same corner.
foreach file [kit_liberty $corner] { read_liberty $file }
if {$level eq "sge_top"} {
    read_liberty [input_file CLOCK_SLICE_LIB]
}
read_db $database

# ============================================================================
# Parasitics
# ============================================================================
# A placed level has no extraction yet, so its wires are estimated as its
# own flow estimates them. The estimate can be written out for flat timing.
source $kit_dir/setRC.tcl
if {$parasitics eq "estimate"} {
    if {$level eq "sge_top"} {
        set_wire_rc -signal -layers {M6 M7}
    } else {
        set_wire_rc -clock -layer M5
    }
    if {[info exists ::env(CLOCK_SPEF_OUT)] && $::env(CLOCK_SPEF_OUT) ne ""} {
        file mkdir [file dirname $::env(CLOCK_SPEF_OUT)]
        estimate_parasitics -placement -spef_file $::env(CLOCK_SPEF_OUT)
    } else {
        estimate_parasitics -placement
    }
} else {
    read_spef [input_file CLOCK_PARASITICS]
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Pin groups
# ============================================================================
# Macros are the register files in a slice and the slice copies at the top.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}

# Registers with a path from an input or to an output, clock ports aside.
# Inputs held by case analysis reach nothing.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[get_property $pin is_port]} { continue }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} { continue }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

set macro_group [expr {$level eq "sge_top" ? "slice_pins" : "macro_pins"}]
set port_group  [expr {$level eq "sge_top" ? "port_registers" : "boundary"}]

# ============================================================================
# Arrivals
# ============================================================================
# Each pin counts midway between its early and late arrival of the rising
# edge, as the port budgets do. The deviation is taken from the mean of all
# registers on the same clock.
proc statistics {values mean} {
    if {![llength $values]} { return {} }
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set own   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off   [tcl::mathfunc::max [expr {abs($least - $mean)}] [expr {abs($most - $mean)}]]
    list [llength $values] $least $own $most [expr {$most - $least}] $off
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "clock report: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set macro_clock_pins {}
foreach master $macro_masters {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $cells]} {
        lappend macro_clock_pins {*}[get_pins -quiet -of_objects $cells -filter "is_clock"]
    }
}

set lines {}
lappend lines [format "%-9s %-7s %-10s %-15s %7s %9s %9s %9s %9s %9s" \
    level corner clock group pins min mean max skew off_mean]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create registers {} $port_group {} $macro_group {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_masters} { continue }
        set time [arrival $pin]
        dict lappend groups registers $time
        if {[dict exists $port_registers [get_full_name $cell]]} {
            dict lappend groups $port_group $time
        }
    }
    foreach pin $macro_clock_pins {
        if {$name in [lmap other [get_property $pin clocks] { get_name $other }]} {
            dict lappend groups $macro_group [arrival $pin]
        }
    }
    set registers [dict get $groups registers]
    if {![llength $registers]} { continue }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict for {group values} $groups {
        set row [statistics $values $mean]
        if {![llength $row]} { continue }
        lappend lines [format "%-9s %-7s %-10s %-15s %7d %9.2f %9.2f %9.2f %9.2f %9.2f" \
            $level $corner $name $group {*}$row]
    }
}
lappend lines end

set channel [open $out_dir/clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
