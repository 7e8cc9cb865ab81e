# ============================================================================
# flat_timing.tcl: top and slices timed as one netlist
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} {
        error "flat timing: $name ($path) is missing or empty"
    }
    return $path
}

set mode          [setting TIMING_MODE]
set corner        [setting TIMING_CORNER]
set clocks        [setting TIMING_CLOCKS]
set out_dir       [setting TIMING_OUT]
set slice_copies  [setting TIMING_SLICE_COPIES]
set top_netlist   [input_file TIMING_TOP_NETLIST]
set slice_netlist [input_file TIMING_SLICE_NETLIST]
set top_spef      [input_file TIMING_TOP_SPEF]
set slice_spef    [input_file TIMING_SLICE_SPEF]
set sdc_file      [input_file TIMING_SDC]

if {$clocks ni {propagated ideal}} {
    error "flat timing: TIMING_CLOCKS is '$clocks', not propagated or ideal"
}
file mkdir $out_dir
set_thread_count [setting TIMING_THREADS]

# ============================================================================
# Netlists
# ============================================================================
# Only this corner's libraries are loaded, as in sign-off. No LEF is read,
# so the slice links as the module of its own netlist and not as a block.
foreach file [kit_liberty $corner] { read_liberty $file }
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier sge_top

set slices [get_cells -quiet -filter "ref_name == sge_slice" *]
if {[llength $slices] != $slice_copies} {
    error "flat timing: found [llength $slices] copies of sge_slice in $top_netlist, expected $slice_copies"
}
set slice_names [lsort -dictionary [lmap slice $slices { get_full_name $slice }]]

# ============================================================================
# Parasitics
# ============================================================================
read_spef $top_spef
foreach name $slice_names {
    read_spef -path $name $slice_spef
}

# Tie cells and outputs that drive nothing have no wire in either file.
# Every other driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {![string match " *" $line]} { continue }
    set name [string trim $line]
    set pin  [get_pins -quiet $name]
    if {[llength $pin]} {
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {![llength $net]} { continue }
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { continue }
    lappend unannotated $name
}

# ============================================================================
# Constraints
# ============================================================================
set macro_names [lmap file $kit_macro_lefs { file rootname [file tail $file] }]

proc owner {full_name} {
    foreach name $::slice_names {
        if {[string first "$name/" $full_name] == 0} { return $name }
    }
    return top
}

# Reference of the top's port budgets: the top's own register nearest to
# the mean clock arrival of the top's registers, midway between early and
# late, as in the top's sign-off, where the slices are blocks and none of
# their registers counts. The top's constraints call this in flat timing.
proc top_mean_arrival {clock_name} {
    set clock [get_clocks $clock_name]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock $clock }
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_names} continue
        if {[owner [get_full_name $pin]] ne "top"} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        lappend times [list $pin [expr {($early + $late) / 2.0}]]
    }
    if {![llength $times]} { error "flat timing: no register of the top on $clock_name" }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 1 }]] / [llength $times]}]
    set nearest [lindex [lsort -real -index 1 [lmap item $times {
        list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]
    }]] 0 0]
    set ::top_reference($clock_name) [format "%s, mean %.3f of %d registers" [get_full_name $nearest] $mean [llength $times]]
    return [list -clock $clock_name -reference_pin $nearest]
}

# The top's constraints are written for the slices as blocks with timing
# views. A line that names pins of a slice copy would act on a module's pins
# here, so such a line must be skipped when ::flat_timing is set.
set channel  [open $sdc_file]
set sdc_text [read $channel]
close $channel
set stems [lsort -unique [lmap name $slice_names { regsub {[0-9\[\]]+$} $name {} }]]
if {![string match *flat_timing* $sdc_text]} {
    foreach line [split $sdc_text \n] {
        if {[regexp {^\s*#} $line]} { continue }
        foreach stem $stems {
            if {[string first $stem $line] >= 0} {
                error "flat timing: $sdc_file names slice copies ($stem) but never tests ::flat_timing"
            }
        }
    }
}

set ::flat_timing 1
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file

# The slice's own constraints derate its register files twice as far as
# other cells, because they have a typical view only. The top's constraints
# don't, so the same derate is set here.
set regfile [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile]} {
    set_timing_derate -early -cell_delay 0.90 $regfile
    set_timing_derate -late  -cell_delay 1.10 $regfile
}

if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Register sets
# ============================================================================
# Register cells and the core clock's register clock pins, split between the
# top and each slice copy. Register files are left out of the clock pins.
set registers   [dict create top {} slices {}]
set clock_pins  [dict create top {} slices {}]
foreach register [all_registers -cells] {
    set owner [owner [get_full_name $register]]
    dict lappend registers $owner $register
    if {$owner ne "top"} { dict lappend registers slices $register }
}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} { continue }
    set owner [owner [get_full_name $pin]]
    dict lappend clock_pins [expr {$owner eq "top" ? "top" : "slices"}] $pin
}

# ============================================================================
# Reports
# ============================================================================
proc tns {side} {
    with_output_to_variable text { report_tns -$side -digits 3 }
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        error "flat timing: report_tns -$side printed '$text'"
    }
    return $value
}

proc worst {side from to} {
    set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1]
    if {![llength $ends]} { return none }
    format %.3f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

proc write_report {file command} {
    with_output_to_variable text { uplevel #0 $command }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Midway between early and late arrival, as the port budgets count it
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early ne "" && $late ne ""} { lappend values [expr {($early + $late) / 2.0}] }
    }
    if {![llength $values]} { return none }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%d %.3f %.3f %.3f" [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set summary {}
proc note {key args} {
    lappend ::summary [format "%-26s %s" $key [join $args " "]]
}

note level         sge_top
note mode          $mode
note corner        $corner
note clocks        $clocks
note top_netlist   $top_netlist
note slice_netlist $slice_netlist
note top_spef      $top_spef
note slice_spef    $slice_spef
foreach clock_name [lsort [array names ::top_reference]] {
    note reference_$clock_name $::top_reference($clock_name)
}
note sdc           $sdc_file
note slice_copies  [llength $slice_names]
note unannotated   [llength $unannotated]
foreach name [lrange $unannotated 0 9] { note unannotated_net $name }

# whole design
note setup_worst [format %.3f [worst_slack -max]]
note setup_tns   [tns max]
note hold_worst  [format %.3f [worst_slack -min]]
note hold_tns    [tns min]

set path_count [setting TIMING_PATHS]
set reports    {setup.rpt hold.rpt}
write_report $out_dir/setup.rpt [list report_checks -path_delay max \
    -group_path_count $path_count -format full_clock -digits 2]
write_report $out_dir/hold.rpt [list report_checks -path_delay min \
    -group_path_count $path_count -format full_clock -digits 2]

# top registers to slice registers and back, all copies and each copy
set top_registers   [dict get $registers top]
set slice_registers [dict get $registers slices]
foreach side {max min} check {setup hold} {
    note top_to_slice_$check [worst $side $top_registers $slice_registers]
    note slice_to_top_$check [worst $side $slice_registers $top_registers]
    foreach name $slice_names {
        set copy [dict get $registers $name]
        note copy_top_to_slice_$check $name [worst $side $top_registers $copy]
        note copy_slice_to_top_$check $name [worst $side $copy $top_registers]
    }
    write_report $out_dir/top_to_slice_$check.rpt [list report_checks -path_delay $side \
        -from $top_registers -to $slice_registers \
        -group_path_count $path_count -format full_clock -digits 2]
    write_report $out_dir/slice_to_top_$check.rpt [list report_checks -path_delay $side \
        -from $slice_registers -to $top_registers \
        -group_path_count $path_count -format full_clock -digits 2]
    lappend reports top_to_slice_$check.rpt slice_to_top_$check.rpt
}

# core clock arrival, count, least, mean and most
if {$clocks eq "propagated"} {
    note clock_top   [arrivals [dict get $clock_pins top]]
    note clock_slice [arrivals [dict get $clock_pins slices]]
} else {
    note clock_top   ideal
    note clock_slice ideal
}

foreach report $reports { note report $report }
lappend summary end

set channel [open $out_dir/summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

if {[llength $unannotated]} {
    error "flat timing: [llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
}
