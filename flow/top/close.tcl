# ============================================================================
# close.tcl: top repair on extracted wires, incremental route
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $route_threads

# Repair rounds on the routed top, each ending in an extraction. On the
# layout of the mended RTL a second round, repairing on the first round's
# extraction, diverged (setup -42.7 to -39.0 ps at SS, hold -3.4 to
# -33.2 ps at FF, r18 run c), and a third went on to -223 ps, where one
# round that repairs slew with the last round's margin read -10.1 and
# -11.3 ps.
set close_rounds 1
# This timer reads the slew at the far end of a long wire well under the
# sign-off's: 0.196 ns against 0.320 ns at a 200 um scan hop in the west
# strip (r14, run e). The last round repairs slew with this margin, in
# percent, on the extraction of the round before.
set close_last_slew_margin 40
# Paths into a clock gate's enable that sign-off read 6 ps slower than this
# timer did (r14, run e) are taken ahead of their delay cells below this
# setup slack, in ps, where hold allows.
set gate_enable_setup_margin 20.0

read_db $build_dir/5_route.odb
apply_tool_settings
read_corner_views {SS FF}
set_dont_use $kit_dont_use
source $kit_dir/setRC.tcl

# Cut resistance
# The technology LEF gives the vias none, so the extraction left them out
# and read slews on long nets with many vias well under the sign-off's.
# Each cut layer takes the kit's value from its RC settings.
proc set_cut_resistance {} {
    global kit_dir
    set channel [open $kit_dir/setRC.tcl]
    set text [read $channel]
    close $channel
    set count 0
    foreach {- layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
        incr count
    }
    if {$count == 0} { error "close: no via resistance in $kit_dir/setRC.tcl" }
}
set_cut_resistance

# The routed top is extracted again with the cut resistance. The
# constraints are read after the parasitics, so that the port delays count
# from the registers' extracted clock arrival, as at sign-off.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_route_cuts.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/5_route_cuts.spef }
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $build_dir/reports
# The mending stage takes the result from CLOSE_DIR and writes 6_final
set close_dir [expr {[info exists ::env(CLOSE_DIR)] ? $::env(CLOSE_DIR) : $build_dir}]
file mkdir $close_dir
file mkdir $report_dir

# ============================================================================
# Procedures
# ============================================================================
proc timing_name {name} {
    regsub -all {([][*?\\])} $name {\\\1}
}

# Worst setup and hold slack at each corner and the count of failing ends
proc timing_row {stage} {
    set row [format "%-24s" $stage]
    foreach corner {SS FF} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
            append row [format " %9.1f" [get_property $path slack]]
        }
    }
    foreach corner {SS FF} {
        set failing [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        append row [format " %9d" [llength $failing]]
    }
    puts "close timing: $row"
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
# The tree was balanced by hand, so every cell that drives a clock net is
# held through the repairs.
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
if {![llength $clock_held]} { error "close: no clock cells found" }
set_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]]
puts "close: [llength $clock_held] clock cells held"

set routed_states [dict create]
set routed_nets   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    dict set routed_states [$inst getName] [cell_state $inst]
    dict set routed_nets   [$inst getName] [signal_nets $inst]
}

set timing_rows [list [format "%-24s %9s %9s %9s %9s %9s %9s" stage "SS setup" "SS hold" "FF setup" "FF hold" \
    "SS holds" "FF holds"]]
lappend timing_rows [timing_row "routed, extracted"]

# ============================================================================
# Reset release in shift
# ============================================================================
# In shift, rst_n and apb_presetn bypass the reset synchronizers and are
# timed as plain inputs into their clear pins (and the reset root
# register), which the west strip's branch clocks after the registers'
# mean. The functional constraints leave those hold and removal checks out,
# so repair never sees them. A chain of delay cells behind each port's
# buffer, ahead of every load, holds the release past them; the functional
# bounds on both ports count no clock latency and keep room for it. Without
# its chain apb_presetn missed removal by 24.8 ps at SS and 19.6 ps at FF
# (r14, run d).
set reset_delays [dict create \
    rst_n       {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} \
    apb_presetn {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

dict for {reset_port_name reset_delay_cells} $reset_delays {
    set reset_port   [$block findBTerm $reset_port_name]
    set reset_buffer [$block findInst [port_cell_name port_buffer $reset_port_name]]
    if {$reset_port eq "NULL" || $reset_buffer eq "NULL"} { error "close: no port or port buffer for $reset_port_name" }
    set reset_net [[$reset_buffer findITerm Y] getNet]
    set clear_pins {}
    foreach iterm [$reset_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend clear_pins $iterm }
    }
    if {![llength $clear_pins]} { error "close: no load on [$reset_net getName]" }
    set box [[lindex $clear_pins 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach pin $clear_pins { $pin disconnect }
    set input $reset_net
    set prefix [expr {$reset_port_name eq "rst_n" ? "reset_delay" : "${reset_port_name}_delay"}]
    for {set step 0} {$step < [llength $reset_delay_cells]} {incr step} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $reset_delay_cells $step]] ${prefix}_$step]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set group [[[lindex $clear_pins 0] getInst] getGroup]
        if {$group ne "NULL"} { $group addInst $inst }
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create $block ${prefix}_${step}_out]
        [$inst findITerm Y] connect $input
    }
    foreach pin $clear_pins { $pin connect $input }
    set_dont_touch [get_cells ${prefix}_*]
    puts "close: [llength $reset_delay_cells] delay cells ahead of the [llength $clear_pins] loads of $reset_port_name"
}

# ============================================================================
# Repair rounds
# ============================================================================
# The scan enable and test mode are held by case analysis in both modes,
# and this timer then gives the nets behind them no slew at all, while the
# sign-off's timer gives them their full slew: 0.36 ns at result stage 7's
# scan enable pins, where the flow read 145 ps. The case analysis is lifted
# while slew and capacitance are repaired and set again after.
set case_values {}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach {- value port} [regexp -all -inline {set_case_analysis\s+([01])\s+\[get_ports\s+([^]\s]+)\]} $sdc_text] {
    dict set case_values $port $value
}
if {![dict size $case_values]} { error "close: no case analysis found in $sdc_file" }

proc repair_slew {margin} {
    global case_values
    dict for {port value} $case_values { unset_case_analysis [get_ports $port] }
    repair_design -slew_margin $margin
    dict for {port value} $case_values { set_case_analysis $value [get_ports $port] }
}

source [file join [file dirname [info script]] gate_enables.tcl]

# Each round repairs, routes the changed nets and extracts the whole top
# again. In the first, routed nets keep their extracted parasitics and new
# or changed nets take estimates from the global route; repairs made on
# those estimates can leave a net that its extraction reads slower, which
# the second round, on the extraction of the first, repairs. In run e of
# r14 one such net, a 200 um scan hop that design repair had split on
# estimates, reached 0.321 ns at sign-off.
set all_changed {}
set all_removed {}
for {set round 1} {$round <= $close_rounds} {incr round} {
    if {$round > 1} {
        set_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]]
        set routed_states [dict create]
        set routed_nets   [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isFiller] || [$master isBlock]} continue
            dict set routed_states [$inst getName] [cell_state $inst]
            dict set routed_nets   [$inst getName] [signal_nets $inst]
        }
    }
    remove_fillers
    set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
    set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
    global_route -start_incremental

    set slew_margin [expr {$round == $close_rounds ? $close_last_slew_margin : $cts_slew_margin}]
    repair_slew $slew_margin
    puts "close: round $round, slew repaired with case analysis lifted on [dict keys $case_values]"
    repair_timing -setup -setup_margin $close_setup_margin
    unset_dont_use [get_lib_cells $hold_cells]
    # After the first round, hold repair keeps the setup margin: in run g
    # of r14 a second round's delay cell on a selection input left that
    # port's path 1.8 ps short of setup at sign-off.
    if {$round == 1} {
        repair_timing -hold -hold_margin $close_hold_margin -max_buffer_percent $hold_buffer_percent
    } else {
        repair_timing -hold -hold_margin $close_hold_margin -setup_margin $close_setup_margin \
            -max_buffer_percent $hold_buffer_percent
    }
    set_dont_use [get_lib_cells $hold_cells]
    set ::gate_enable_nets {}
    tap_gate_enables $gate_enable_setup_margin $close_hold_margin
    # Hold repair puts delay cells on the scan hops between the west strip's
    # port stages, whose long wires they drive at up to 0.42 ns of slew. Slew
    # is repaired once more after it.
    repair_slew $slew_margin
    detailed_placement
    check_placement -verbose

    unset_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]]
    lappend timing_rows [timing_row "round $round, estimated"]

    # Wires of every net whose cells changed, moved or came or went, or
    # whose pins moved to another net, are taken out, so that the router
    # lays them anew.
    set changed {}
    set removed {}
    set touched $::gate_enable_nets
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        set name [$inst getName]
        if {[dict exists $routed_states $name] && [dict get $routed_states $name] eq [cell_state $inst]} continue
        lappend changed $name
        lappend touched {*}[signal_nets $inst]
        if {[dict exists $routed_nets $name]} { lappend touched {*}[dict get $routed_nets $name] }
    }
    dict for {name nets} $routed_nets {
        if {[$block findInst $name] ne "NULL"} continue
        lappend removed $name
        lappend touched {*}$nets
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
    lappend all_changed {*}$changed
    lappend all_removed {*}$removed
    puts "close: round $round, [llength $changed] cells changed or added, [llength $removed] removed, wires of $rerouted nets taken out"

    global_route -end_incremental -congestion_report_file $report_dir/close_congestion_$round.rpt

    # Fill and detailed route
    set fill_cells [concat $kit_fill_cells [lmap cell $kit_fill_cells { regsub {_L$} $cell {_SL} }]]
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    detailed_route \
        -output_drc           $close_dir/route_drc.rpt \
        -bottom_routing_layer $route_bottom \
        -top_routing_layer    $route_top \
        -verbose              1

    # The database and DEF are written before extraction, which drops the
    # router's patches.
    write_db      $close_dir/6_final.odb
    write_def     $close_dir/6_final.def
    write_verilog $close_dir/6_final.v

    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $close_dir/6_final.spef
    foreach corner {SS FF} { read_spef -corner $corner $close_dir/6_final.spef }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    lappend timing_rows [timing_row "round $round, extracted"]
}
set changed [lsort -unique $all_changed]
set removed [lsort -unique $all_removed]

set report [open $report_dir/close_timing.rpt w]
puts $report [join $timing_rows \n]
puts $report ""
puts $report "cells changed or added: [llength $changed]"
puts $report "cells removed:          [llength $removed]"
close $report
puts [join $timing_rows \n]

report_design_area
report_worst_slack -max -digits 3  > $close_dir/final_timing.rpt
report_worst_slack -min -digits 3 >> $close_dir/final_timing.rpt
report_tns -digits 3              >> $close_dir/final_timing.rpt
report_checks -path_delay max -group_path_count $report_endpoints -format end  > $close_dir/final_endpoints.rpt
report_checks -path_delay min -group_path_count $report_endpoints -format end >> $close_dir/final_endpoints.rpt
report_checks -path_delay max -sort_by_slack -group_path_count $report_paths \
    -format full_clock_expanded -fields {fanout cap slew} > $close_dir/final_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count $report_paths \
    -format full_clock_expanded -fields {fanout cap slew} > $close_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $close_dir/final_checks.rpt
report_clock_skew > $close_dir/final_skew.rpt
