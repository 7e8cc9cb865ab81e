# ============================================================================
# top_eco_fix.tcl: last top ECO misses mended on the sign-off's extraction
# ============================================================================

source [file join [file dirname [info script]] .. flow top config.tcl]
set_thread_count $route_threads

set first_db    $::env(ECO_FIX_DB)
set signoff_rc  $::env(ECO_FIX_SPEF)
set out_dir     $::env(ECO_OUT_DIR)
# The frozen top is mended at the kit's own rules, without ECO_KIT_DIR
set kit_update  [expr {[info exists ::env(ECO_KIT_DIR)] ? $::env(ECO_KIT_DIR) : ""}]
set report_dir  $out_dir/reports
file mkdir $report_dir

# The sign-off's extraction reads some paths of the ECO top a few ps
# slower or faster than the flow's own: the long links, the west ports'
# input hold and the enables of clock gates fed from ports (r15 run d, r16).
# A repair of the whole top on that extraction changed 2,100 cells and
# missed hold again once routed (r16), so this pass mends only the ends
# that miss on it, each by the smallest change that meets both setup and
# hold there, and routes those nets again:
#   - a clock gate whose enable misses setup takes the LVT gate of ICGx4 or
#     more that gives the enable the most setup, if its gated clock moves
#     by at most fix_gate_shift_max,
#   - a register input that misses setup takes a smaller delay cell in
#     place of one on its path, last first, while hold through that cell
#     keeps its target at SS and FF,
#   - an end that still misses setup takes a stronger buffer or inverter
#     of the same family in place of one on its path, last first, while
#     hold through that cell keeps its target,
#   - a register input that misses hold takes the smallest delay cell at
#     its pin that meets hold while setup keeps its target.
# Output ports are mended for setup like register inputs.
# Each trial is undone unless it meets its target. A buffer or delay cell
# changes no logic, so the netlist stays equivalent.
# Routing the mended nets again cost up to 3.8 ps of setup at the closed
# top (r20), so setup is mended to 6 ps to keep that loss above zero.
set fix_setup_target   6.0
set fix_hold_target    3.0
set fix_gate_shift_max 10.0
set fix_gate_strength  4.0
# Delay cells from the most delay to the least, then the buffer that the
# hold repair starts from
set fix_delay_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}

read_db $first_db
apply_tool_settings
read_corner_views {SS FF}
if {$kit_update ne ""} {
    source $kit_update/set_layer_rc.tcl
    source $kit_update/dont_use.tcl
    set rc_rules $kit_update/rcx_patterns.rules
} else {
    source $kit_dir/setRC.tcl
    set eco_dont_use {}
    set rc_rules $kit_dir/rcx_patterns.rules
}
set_dont_use [get_lib_cells -quiet [concat $kit_dont_use $eco_dont_use]]
foreach corner {SS FF} { read_spef -corner $corner $signoff_rc }
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Procedures
# ============================================================================
proc timing_name {name} {
    regsub -all {([][*?\\])} $name {\\\1}
}

proc path_slack {delay corner args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1] 0]
    if {$path eq ""} { return 1e9 }
    return [get_property $path slack]
}

proc hold_slack {args} {
    expr {min([path_slack min SS {*}$args], [path_slack min FF {*}$args])}
}

proc timing_row {stage} {
    set row [format "%-28s" $stage]
    foreach corner {SS FF} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
            append row [format " %9.1f" [get_property $path slack]]
        }
    }
    set failing [find_timing_paths -path_delay max -corner SS -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    set holding [find_timing_paths -path_delay min -corner FF -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    append row [format " %9d %9d" [llength $failing] [llength $holding]]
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

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0} { error "eco fix: no rising clk edge at [get_full_name $pin]" }
    scan [string range $text [expr {$at + 10}] end] %f:%f early late
    return [expr {($early + $late) / 2}]
}

proc gate_strength {master} {
    if {![regexp {^ICGx(\d+)(?:p(\d+))?} $master -> whole part]} { return 0.0 }
    return [expr {$part eq "" ? double($whole) : double("$whole.$part")}]
}

# The instances of the delay cells along a path's data, last first
proc path_delay_cells {path} {
    global fix_delay_cells
    set block [ord::get_db_block]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {[[$inst getMaster] getName] in [lrange $fix_delay_cells 0 end-1]} { lappend cells $inst }
    }
    return [lreverse $cells]
}

# The buffers and inverters along a path's data, last first
proc path_repeaters {path} {
    set block [ord::get_db_block]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} { lappend cells $inst }
    }
    return [lreverse $cells]
}

# Stronger cells of a buffer's or inverter's family and flavour, weakest
# first, leaving out the cells that repair may not use
proc stronger_twins {master} {
    global kit_dont_use eco_dont_use
    if {![regexp {^(BUF|INV)x(\d+)(?:p(\d+))?(f?)_(.*)$} $master -> kind whole part - flavour]} { return {} }
    set drive [expr {$part eq "" ? double($whole) : double("$whole.$part")}]
    set found {}
    foreach cell [get_lib_cells -quiet ${kind}x*_$flavour] {
        set name [get_name $cell]
        if {![regexp {^(BUF|INV)x(\d+)(?:p(\d+))?f?_} $name -> - other_whole other_part]} continue
        set other [expr {$other_part eq "" ? double($other_whole) : double("$other_whole.$other_part")}]
        if {$other <= $drive} continue
        set barred 0
        foreach pattern [concat $kit_dont_use $eco_dont_use] {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { lappend found [list $other $name] }
    }
    return [lmap item [lsort -real -index 0 $found] { lindex $item 1 }]
}

# ============================================================================
# Routed state
# ============================================================================
set routed_states [dict create]
set routed_nets   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    dict set routed_states [$inst getName] [cell_state $inst]
    dict set routed_nets   [$inst getName] [signal_nets $inst]
}

set timing_rows [list [format "%-28s %9s %9s %9s %9s %9s %9s" stage "SS setup" "SS hold" "FF setup" "FF hold" \
    "SS fails" "FF fails"]]
lappend timing_rows [timing_row "start, sign-off rc"]
set fix_rows {}

# ============================================================================
# Clock buffers crowding one rail
# ============================================================================
# The sign-off's drop check read 2.08% on VDD against the top's 2.0% at
# the tree of column 3's tap in the channel between slices 2 and 3 (r16
# run i): within 4 um of one M1 rail stood two BUFx24, three BUFx12f and
# their neighbours, 84 in drive strength (the x number of each buffer of
# x12 or more and each clock gate), where the next most crowded rail of the
# top held 66 and read 1.13%. The hand-placed balance cells (clock_level_*,
# fixed by the tree stage) of a rail window over those 66 move to
# the least crowded rail within fix_rail_rows_max rows above or below, an
# even number of rows away so that the row's orientation and its supply
# rails keep their order, and are legalized there. Their nets are routed
# again below.
set fix_rail_window    4.0
set fix_rail_drive_max 66.0
set fix_rail_rows_max  12

proc rail_drive {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)x(\d+)} $master -> kind drive]} { return 0 }
    if {$kind eq "BUF" && $drive < 12} { return 0 }
    return $drive
}

# The y of a cell's VDD rail in um: the bottom edge of a flipped row, the
# top edge of an upright one
proc vdd_rail {inst} {
    set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    if {[$inst getOrient] in {MX R180}} { return [format %.3f $y] }
    return [format %.3f [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]]
}

set rail_cells [dict create]
foreach inst [$block getInsts] {
    set drive [rail_drive $inst]
    if {$drive == 0} continue
    dict lappend rail_cells [vdd_rail $inst] [list $inst [ord::dbu_to_microns [lindex [$inst getLocation] 0]] $drive]
}
proc window_drive {rail x {skip ""}} {
    global rail_cells fix_rail_window
    set sum 0
    if {![dict exists $rail_cells $rail]} { return 0 }
    foreach item [dict get $rail_cells $rail] {
        lassign $item inst cell_x drive
        if {$inst eq $skip} continue
        if {abs($cell_x - $x) <= $fix_rail_window} { incr sum $drive }
    }
    return $sum
}

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set moved_for_rail {}
dict for {rail items} $rail_cells {
    foreach item $items {
        lassign $item inst x drive
        if {![string match clock_level_* [$inst getName]] || ![$inst isFixed]} continue
        set before [window_drive $rail $x]
        if {$before <= $fix_rail_drive_max} continue
        set best_rows 0
        set best_drive $before
        for {set rows 2} {$rows <= $fix_rail_rows_max} {incr rows 2} {
            foreach sign {1 -1} {
                set target [format %.3f [expr {$rail + $sign * $rows * $row_height}]]
                set drive_there [expr {[window_drive $target $x $inst] + $drive}]
                if {$drive_there < $best_drive} {
                    set best_drive $drive_there
                    set best_rows [expr {$sign * $rows}]
                }
            }
        }
        if {$best_rows == 0} continue
        lassign [$inst getLocation] loc_x loc_y
        $inst setPlacementStatus PLACED
        $inst setLocation $loc_x [expr {$loc_y + $best_rows * [ord::microns_to_dbu $row_height]}]
        lappend moved_for_rail [$inst getName]
        # The window counts from now on with the cell at its new rail
        set new_rail [vdd_rail $inst]
        dict set rail_cells $rail [lsearch -all -inline -not -index 0 [dict get $rail_cells $rail] $inst]
        dict lappend rail_cells $new_rail [list $inst $x $drive]
        lappend fix_rows [format "rail  %-52s %8d  %8d  %+d rows" [$inst getName] $before $best_drive $best_rows]
    }
}
puts "eco fix: [llength $moved_for_rail] balance cells moved off crowded rails"

# ============================================================================
# Clock gates
# ============================================================================
set gate_masters [lsort -unique [lmap cell [get_lib_cells -quiet ICG*_ASAP7_75t_L] {
    set name [get_name $cell]
    if {$name in $eco_dont_use || [gate_strength $name] < $fix_gate_strength} continue
    set name
}]]
if {![llength $gate_masters]} { error "eco fix: no LVT clock gate of ICGx4 or more in the libraries" }

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    set name [timing_name [$inst getName]]
    set ena  [get_pins $name/ENA]
    set before [path_slack max SS -to $ena]
    if {$before >= $fix_setup_target} continue
    set cell [get_cells $name]
    set gclk [get_pins $name/GCLK]
    set start [lmap corner {SS FF} { clock_arrival $gclk $corner }]
    set touch [$inst isDoNotTouch]
    if {$touch} { unset_dont_touch $cell }
    set best $master
    set best_setup $before
    foreach candidate $gate_masters {
        if {$candidate eq $master} continue
        replace_cell $cell [lindex [get_lib_cells $candidate] 0]
        set setup [path_slack max SS -to $ena]
        set shift 0.0
        foreach corner {SS FF} was $start {
            set shift [expr {max($shift, abs([clock_arrival $gclk $corner] - $was))}]
        }
        if {$shift <= $fix_gate_shift_max && $setup > $best_setup} {
            set best $candidate
            set best_setup $setup
        }
    }
    replace_cell $cell [lindex [get_lib_cells $best] 0]
    if {$touch} { set_dont_touch $cell }
    lappend fix_rows [format "gate  %-52s %-24s %8.1f  %-24s %8.1f" [$inst getName] $master $before $best $best_setup]
}

# ============================================================================
# Setup: smaller delay cells
# ============================================================================
set setup_paths [find_timing_paths -path_delay max -corner SS -slack_max $fix_setup_target \
    -group_path_count 10000 -endpoint_path_count 1]
foreach path $setup_paths {
    set end    [get_property $path endpoint]
    set before [get_property $path slack]
    if {[get_property $end direction] ni {input output}} continue
    set setup $before
    set changes {}
    foreach inst [path_delay_cells $path] {
        if {$setup >= $fix_setup_target} break
        set cell   [get_cells [timing_name [$inst getName]]]
        set output [get_pins [timing_name [$inst getName]]/Y]
        set kept   [[$inst getMaster] getName]
        set index  [lsearch -exact $fix_delay_cells $kept]
        foreach candidate [lrange $fix_delay_cells [expr {$index + 1}] end] {
            replace_cell $cell [lindex [get_lib_cells $candidate] 0]
            set got [path_slack max SS -to $end]
            if {[hold_slack -through $output] < $fix_hold_target} break
            set kept  $candidate
            set setup $got
            if {$setup >= $fix_setup_target} break
        }
        replace_cell $cell [lindex [get_lib_cells $kept] 0]
        set setup [path_slack max SS -to $end]
        lappend changes "[$inst getName]:$kept"
    }
    if {$setup < $fix_setup_target} {
        set path [lindex [find_timing_paths -path_delay max -corner SS -to $end -group_path_count 1] 0]
        foreach inst [path_repeaters $path] {
            if {$setup >= $fix_setup_target} break
            set cell   [get_cells [timing_name [$inst getName]]]
            set output [get_pins [timing_name [$inst getName]]/Y]
            set was    [[$inst getMaster] getName]
            set kept   $was
            foreach candidate [stronger_twins $was] {
                replace_cell $cell [lindex [get_lib_cells $candidate] 0]
                set got [path_slack max SS -to $end]
                if {[hold_slack -through $output] < $fix_hold_target} break
                if {$got > $setup + 0.05} {
                    set kept  $candidate
                    set setup $got
                    if {$setup >= $fix_setup_target} break
                }
            }
            replace_cell $cell [lindex [get_lib_cells $kept] 0]
            set setup [path_slack max SS -to $end]
            if {$kept ne $was} { lappend changes "[$inst getName]:$kept" }
        }
    }
    lappend fix_rows [format "setup %-52s %8.1f  %8.1f  %s" [get_full_name $end] $before $setup [join $changes " "]]
}

# ============================================================================
# Hold: a delay cell at the pin
# ============================================================================
set hold_ends {}
foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $fix_hold_target \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end direction] ne "input"} continue
        dict set hold_ends [get_full_name $end] 1
    }
}
set fix_count 0
foreach end_name [dict keys $hold_ends] {
    set end    [get_pins [timing_name $end_name]]
    set before [hold_slack -to $end]
    if {$before >= $fix_hold_target} continue
    regexp {^(.*)/([^/]+)$} $end_name - inst_name term_name
    set load [[$block findInst $inst_name] findITerm $term_name]
    set net  [$load getNet]
    set box  [$load getBBox]
    set inst [odb::dbInst_create $block [$db findMaster [lindex $fix_delay_cells end]] eco_fix_hold_[incr fix_count]]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    set group [[$load getInst] getGroup]
    if {$group ne "NULL"} { $group addInst $inst }
    set new_net [odb::dbNet_create $block eco_fix_hold_net_$fix_count]
    $load disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    $load connect $new_net
    set cell [get_cells [timing_name [$inst getName]]]
    set kept ""
    foreach candidate [lreverse $fix_delay_cells] {
        replace_cell $cell [lindex [get_lib_cells $candidate] 0]
        set hold  [hold_slack -to $end]
        set setup [path_slack max SS -to $end]
        if {$setup < $fix_setup_target} break
        set kept $candidate
        if {$hold >= $fix_hold_target} break
    }
    if {$kept eq ""} {
        $load disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $new_net
        $load connect $net
        lappend fix_rows [format "hold  %-52s %8.1f  none fits" $end_name $before]
        continue
    }
    replace_cell $cell [lindex [get_lib_cells $kept] 0]
    lappend fix_rows [format "hold  %-52s %8.1f  %8.1f  %s:%s (setup %.1f)" $end_name $before \
        [hold_slack -to $end] [$inst getName] $kept [path_slack max SS -to $end]]
}
puts [join $fix_rows \n]
lappend timing_rows [timing_row "mended, sign-off rc"]

# ============================================================================
# Legalization and incremental routing
# ============================================================================
remove_fillers
set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
global_route -start_incremental
detailed_placement
check_placement -verbose
foreach name $moved_for_rail { [$block findInst $name] setPlacementStatus FIRM }

# Wires of every net whose cells changed, moved, came or went are taken out
set touched {}
set changed 0
set moved   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $routed_states $name] && [dict get $routed_states $name] eq [cell_state $inst]} continue
    incr changed
    if {[dict exists $routed_states $name] && [lindex [dict get $routed_states $name] 0] eq [[$inst getMaster] getName]} {
        incr moved
    }
    lappend touched {*}[signal_nets $inst]
    if {[dict exists $routed_nets $name]} { lappend touched {*}[dict get $routed_nets $name] }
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
puts "eco fix: $changed cells changed or added ($moved only moved), wires of $rerouted nets taken out"
global_route -end_incremental -congestion_report_file $report_dir/5_fix_congestion.rpt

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

# The flow's own extraction of the result, for its report and the SPEF that
# the stage writes. The sign-off extracts the DEF again.
set channel [open $kit_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
foreach {- layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
}
extract_parasitics -ext_model_file $rc_rules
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
puts $report "cells changed or added: $changed, of them only moved: $moved"
puts $report ""
puts $report "mended ends (kind, end, slack before, slack after, changes):"
puts $report [join $fix_rows \n]
close $report
puts [join $timing_rows \n]

report_checks -path_delay max -group_path_count $report_endpoints -format end  > $report_dir/6_fix_ends.rpt
report_checks -path_delay min -group_path_count $report_endpoints -format end >> $report_dir/6_fix_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_fix_checks.rpt
report_worst_slack -max -digits 3  > $report_dir/6_fix_worst.rpt
report_worst_slack -min -digits 3 >> $report_dir/6_fix_worst.rpt
report_tns -digits 3              >> $report_dir/6_fix_worst.rpt
