# ============================================================================
# top_eco_fix.tcl: top ECO repair on the sign-off's extraction
# ============================================================================

source [file join [file dirname [info script]] .. flow top config.tcl]
set_thread_count $route_threads

set first_db    $::env(ECO_FIX_DB)
set signoff_rc  $::env(ECO_FIX_SPEF)
set kit_update  $::env(ECO_KIT_DIR)
set out_dir     $::env(ECO_OUT_DIR)
set report_dir  $out_dir/reports
file mkdir $report_dir

# The sign-off's extraction of the first ECO pass reads the long links
# across the row up to 42 ps slower than the flow's own (r15, run d), with
# the same resistance and capacitance per net. This trial pass repairs on the
# sign-off's parasitics, routes the changed nets and extracts them with
# the flow's rules.
read_db $first_db
apply_tool_settings
read_corner_views {SS FF}
source $kit_update/set_layer_rc.tcl
source $kit_update/dont_use.tcl
set_dont_use [get_lib_cells -quiet [concat $kit_dont_use $eco_dont_use]]
foreach corner {SS FF} { read_spef -corner $corner $signoff_rc }
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Procedures
# ============================================================================
proc timing_name {name} {
    regsub -all {([][*?\\])} $name {\\\1}
}

proc timing_row {stage} {
    set row [format "%-24s" $stage]
    foreach corner {SS FF} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
            append row [format " %9.1f" [get_property $path slack]]
        }
    }
    set failing [find_timing_paths -path_delay max -corner SS -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    append row [format " %9d" [llength $failing]]
    puts "eco fix timing: $row"
    return $row
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend nets [$net getName]
    }
    return $nets
}

# ============================================================================
# Routed state
# ============================================================================
# The clock cells are held as in the ECO's rounds. The port buffers and
# reset delay cells keep the marks that the first pass gave them.
set clock_held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        lappend clock_held [$inst getName]
    }
}
set clock_held [lsort -unique $clock_held]
if {![llength $clock_held]} { error "eco fix: no clock cells found" }
set_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]]

set routed_states [dict create]
set routed_nets   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    dict set routed_states [$inst getName] [cell_state $inst]
    dict set routed_nets   [$inst getName] [signal_nets $inst]
}

set timing_rows [list [format "%-24s %9s %9s %9s %9s %9s" stage "SS setup" "SS hold" "FF setup" "FF hold" "SS fails"]]
lappend timing_rows [timing_row "first pass, sign-off rc"]

# ============================================================================
# Repair
# ============================================================================
remove_fillers
set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
global_route -start_incremental

repair_timing -setup -setup_margin $close_setup_margin -skip_buffer_removal -skip_last_gasp
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $close_hold_margin -setup_margin $close_setup_margin \
    -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
unset_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]]
lappend timing_rows [timing_row "repaired, sign-off rc"]

# Wires of every net whose cells changed, moved, came or went are taken out
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $routed_states $name] && [dict get $routed_states $name] eq [cell_state $inst]} continue
    incr changed
    lappend touched {*}[signal_nets $inst]
    if {[dict exists $routed_nets $name]} { lappend touched {*}[dict get $routed_nets $name] }
}
dict for {name nets} $routed_nets {
    if {[$block findInst $name] eq "NULL"} { lappend touched {*}$nets }
}
set rerouted 0
foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco fix: $changed cells changed or added, wires of $rerouted nets taken out"

global_route -end_incremental -congestion_report_file $report_dir/5_fix_congestion.rpt

# ============================================================================
# Fill and detailed route
# ============================================================================
set fill_cells [concat $kit_fill_cells [lmap cell $kit_fill_cells { regsub {_L$} $cell {_SL} }]]
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc           $report_dir/6_fix_route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer    $route_top \
    -verbose              1

set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $eco_dont_use} { lappend left [$inst getName] }
}
if {[llength $left]} { error "eco fix: [llength $left] banned instances, [lrange $left 0 9]" }

write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Cut resistance, from the kit's RC settings as in the ECO's rounds
set channel [open $kit_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
foreach {- layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
}
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {SS FF} { read_spef -corner $corner $out_dir/6_final.spef }
read_sdc $sdc_file
set_propagated_clock [all_clocks]
lappend timing_rows [timing_row "routed, flow rc"]

# ============================================================================
# Reports
# ============================================================================
set report [open $report_dir/6_fix_timing.rpt w]
puts $report [join $timing_rows \n]
puts $report ""
puts $report "cells changed or added: $changed"
close $report
puts [join $timing_rows \n]

report_checks -path_delay max -group_path_count $report_endpoints -format end  > $report_dir/6_fix_ends.rpt
report_checks -path_delay min -group_path_count $report_endpoints -format end >> $report_dir/6_fix_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_fix_checks.rpt
