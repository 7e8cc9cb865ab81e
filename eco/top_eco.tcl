# ============================================================================
# top_eco.tcl: kit-update ECO on the frozen routed top
# ============================================================================

source [file join [file dirname [info script]] .. flow top config.tcl]
set_thread_count $route_threads

set frozen_def  $::env(ECO_FROZEN_DEF)
set frozen_lef  $::env(ECO_FROZEN_SLICE_LEF)
set kit_update  $::env(ECO_KIT_DIR)
set out_dir     $::env(ECO_OUT_DIR)
set report_dir  $out_dir/reports
if {[file normalize $out_dir] eq [file normalize [file dirname $frozen_def]]} {
    error "eco: the ECO would write into the frozen top's folder $out_dir"
}
file mkdir $report_dir

# ============================================================================
# Frozen top on the ECO slice's abstract
# ============================================================================
# The frozen top is read from its DEF into a fresh session that holds only
# the ECO slice's abstract, so every slice instance binds to that abstract
# by name and a pin that it lacks stops the read. Read into the frozen
# database, the new LEF is dropped with only a warning, because a library
# of that name is already there. Under another name it would have to be
# swapped in by hand and would stay beside the old master in every database
# written afterwards.
read_lef $kit_tech_lef
foreach file $kit_cell_lefs { read_lef $file }
read_lef $slice_lef
read_def $frozen_def

apply_tool_settings
read_corner_views {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# Supply connections
# A DEF holds no connection rules, so the grid stage's rules are made again
# for the cells that the ECO adds.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Updated layer RC and cell bars
# The banned list names RVT cells too, which are never loaded, so every bar
# goes through get_lib_cells -quiet.
source $kit_update/set_layer_rc.tcl
source $kit_update/dont_use.tcl
set_dont_use [get_lib_cells -quiet [concat $kit_dont_use $eco_dont_use]]

# ============================================================================
# ECO settings
# ============================================================================
set eco_rules         $kit_update/rcx_patterns.rules
set eco_spef          $out_dir/6_final.spef
set eco_setup_margin  $close_setup_margin
set eco_hold_margin   $close_hold_margin
set eco_slew_margin   $cts_slew_margin
# Routed rounds, each ending in an extraction, and the last round's slew
# margin in percent, as in the top's closing stage
set eco_rounds            2
set eco_last_slew_margin  40
set eco_gate_setup_margin 20.0

# Banned cells and the legal gates that take over their function. The gate
# keeps the banned cell's name and place. One input pair moves into a new
# AND2, which drives the gate's joined pin, and the gate's kept pins take
# the other pair. The pair with more setup slack is the one that moves.
#   AOI221 = !(A1 A2 + B1 B2 + C) = AOI211(kept pair, AND2(moved pair), C)
# The SLVT scan flops and clock gates take their LVT twins, which have the
# same pins and footprint.
set replacements {
    AOI221x1 {
        gate   AOI211x1
        pair   AND2x2
        pairs  {{A1 A2} {B1 B2}}
        kept   {A1 A2}
        joined B
        same   {C C Y Y}
    }
}
set twin_patterns {SDF* ICG*}

# ============================================================================
# Procedures
# ============================================================================
proc timing_name {name} {
    regsub -all {([][*?\\])} $name {\\\1}
}

# Worst setup and hold slack at each corner, and the failing setup ends at
# SS with their total, as one row of the ECO's timing table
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
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    append row [format " %9d %9.1f" [llength $failing] $total]
    puts "eco timing: $row"
    return $row
}

# Size and pin shapes of a macro in a LEF file, as sorted rows of pin,
# layer and box in database units, with one row for the size
proc lef_abstract {path name} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set rows  {}
    set macro ""
    set pin   ""
    set layer ""
    foreach line $lines {
        set words [string map {; " "} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            SIZE {
                if {$macro ne $name} continue
                set width  [ord::microns_to_dbu [lindex $words 1]]
                set height [ord::microns_to_dbu [lindex $words 3]]
                lappend rows [list "" size $width $height]
            }
            PIN   { set pin [lindex $words 1] }
            OBS   { set pin "" }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$macro ne $name || $pin eq ""} continue
                set box [lrange $words 1 end]
                if {[lindex $box 0] eq "MASK"} { set box [lrange $box 2 end] }
                lappend rows [list $pin $layer {*}[lmap value [lrange $box 0 3] { ord::microns_to_dbu $value }]]
            }
            END {
                if {[lindex $words 1] eq $pin} { set pin "" }
                if {[lindex $words 1] eq $macro} { set macro "" }
            }
        }
    }
    return [lsort $rows]
}

proc master_abstract {master} {
    set rows [list [list "" size [$master getWidth] [$master getHeight]]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend rows [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $rows]
}

# Master, location and orientation of every cell that carries logic
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match *WELLTAP [$master getType]]} continue
        dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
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

# Cells whose master, place or orientation differs from the frozen state,
# and new cells
proc changed_cells {frozen} {
    set now     [cell_states]
    set changed {}
    dict for {name state} $now {
        if {![dict exists $frozen $name] || [dict get $frozen $name] ne $state} { lappend changed $name }
    }
    set removed [lmap name [dict keys $frozen] { if {[dict exists $now $name]} continue; set name }]
    return [list $changed $removed]
}

# Frozen cells that stand elsewhere than they did
proc moved_cells {frozen} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen $name]} continue
        lassign [dict get $frozen $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
    }
    return $moved
}

# Setup, then hold with the kit's delay cells allowed, as in the routing
# stage. Setup repair takes out no buffer, so that the frozen cells stay,
# and leaves out its last pass, which may change the clock tree. Hold
# repair keeps the setup margin.
proc repair_eco {} {
    global eco_setup_margin eco_hold_margin hold_cells hold_buffer_percent
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
        -max_buffer_percent $hold_buffer_percent
    set_dont_use [get_lib_cells $hold_cells]
}

# Slew and capacitance with the case analysis lifted. This timer gives the
# nets behind a held input no slew at all, where the sign-off's timer gives
# them their full slew.
proc repair_slew {margin} {
    global case_values
    dict for {port value} $case_values { unset_case_analysis [get_ports $port] }
    repair_design -slew_margin $margin
    dict for {port value} $case_values { set_case_analysis $value [get_ports $port] }
}

# ============================================================================
# Frozen facts
# ============================================================================
# The slice's pins and outline must be those that the frozen top was routed
# to. Its obstructions may differ, which is why its abstract is read anew.
set slice_frozen [lef_abstract $frozen_lef $slice_master]
set slice_now    [master_abstract [$db findMaster $slice_master]]
if {$slice_frozen ne $slice_now} {
    set differences {}
    foreach row $slice_frozen { if {$row ni $slice_now} { lappend differences "frozen: $row" } }
    foreach row $slice_now { if {$row ni $slice_frozen} { lappend differences "now: $row" } }
    error "eco: the slice's pins or outline differ from $frozen_lef, [lrange $differences 0 9]"
}
puts "eco: slice abstract has the frozen outline and [expr {[llength $slice_now] - 1}] pin shapes"

# The keep-out's layer obstructions come in with the DEF, so the router
# keeps the square clear as in the first route.
foreach layer_name $keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name} { set found 1 }
    }
    if {!$found} { error "eco: no keep-out obstruction on $layer_name in $frozen_def" }
}

# Held cells and nets
# A DEF carries no dont_touch marks. The routing flow held the port buffers
# (its own port_buffer_* and those of buffer_ports, output*), the clock
# trunk and balance cells, which are its only fixed logic cells, and the
# trunk nets under their routing rule.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {[llength [$net getITerms]]} { incr port_count }
}
set frozen_held {}
set port_held   0
set reset_held  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(port_buffer_.*|output\d+)$} [$inst getName]]} {
        incr port_held
    } elseif {[regexp {^(reset|apb_presetn)_delay_\d+$} [$inst getName]]} {
        incr reset_held
    } elseif {!([$inst isFixed] && [$master getType] eq "CORE")} {
        continue
    }
    lappend frozen_held [$inst getName]
}
if {$port_held != $port_count} {
    error "eco: $port_held port buffers found by name for $port_count ports that switch"
}
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk_nets [$net getName] }
}
if {![llength $trunk_nets]} { error "eco: no net of the clock trunk in $frozen_def" }
set_dont_touch [get_cells [lmap name $frozen_held { timing_name $name }]]
set_dont_touch [get_nets [lmap name $trunk_nets { timing_name $name }]]
if {$reset_held == 0} { error "eco: no reset delay cells found by name" }
puts "eco: [llength $frozen_held] cells held ($port_held port buffers, $reset_held reset delay cells),\
    [llength $trunk_nets] trunk nets"

# The tree was balanced by hand against the slices' clock latency, and
# repair may otherwise resize its buffers or gates. Every cell that drives
# a clock net is held until the repairs are done.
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
if {[llength $clock_held]} { set_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]] }
puts "eco: [llength $clock_held] clock cells held through repair"

# ============================================================================
# Frozen top at the new capacitance
# ============================================================================
# Cut resistance
# The technology LEF gives the vias none, so each cut layer takes the kit's
# value from its RC settings, which the update leaves as they were.
set channel [open $kit_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
set cut_count 0
foreach {- layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
    incr cut_count
}
if {$cut_count == 0} { error "eco: no via resistance in $kit_dir/setRC.tcl" }

# The constraints are read again after the parasitics, so that the port
# delays count from the registers' extracted clock arrival.
extract_parasitics -ext_model_file $eco_rules
write_spef $eco_spef
foreach corner {SS FF} { read_spef -corner $corner $eco_spef }
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A second file leaves out the nets of the banned cells, so that their new
# pins take estimates while every other net keeps its extracted wires.
set banned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $eco_dont_use} { lappend banned $inst }
}
set banned_nets [lsort -unique [concat {*}[lmap inst $banned { signal_nets $inst }]]]
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -sorted -exact $banned_nets [$net getName]] < 0} { lappend kept_nets [$net getName] }
}
set kept_spef $out_dir/eco_kept_nets.spef
write_spef -nets $kept_nets $kept_spef

set timing_rows [list [format "%-24s %9s %9s %9s %9s %9s %9s" stage "SS setup" "SS hold" "FF setup" "FF hold" \
    "SS fails" "SS TNS"]]
lappend timing_rows [timing_row "frozen, new capacitance"]

set frozen_states [cell_states]
set frozen_nets   [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $frozen_states [$inst getName]]} {
        dict set frozen_nets [$inst getName] [signal_nets $inst]
    }
}

# ============================================================================
# Banned cells replaced
# ============================================================================
# Fill comes out first so that the new cells find room, and goes back in
# before detailed routing.
remove_fillers

set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
global_route -start_incremental

puts "eco: [llength $banned] banned instances"

set replaced_rows {}
set replaced      [dict create]
foreach inst $banned {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> function flavour]} {
        error "eco: cannot read the cell name $master of $name"
    }
    if {[$inst isDoNotTouch]} {
        error "eco: banned instance $name ($master) is held by the frozen flow"
    }
    set group [$inst getGroup]

    # Vt twin in place
    set is_twin 0
    foreach pattern $twin_patterns {
        if {[string match $pattern $function] && $flavour eq "ASAP7_75t_SL"} { set is_twin 1 }
    }
    if {$is_twin} {
        set twin_master [$db findMaster ${function}_ASAP7_75t_L]
        if {$twin_master eq "NULL" || [$twin_master getWidth] != [[$inst getMaster] getWidth]
            || [$twin_master getName] in $eco_dont_use} {
            error "eco: no LVT twin for $master ($name)"
        }
        replace_cell [get_cells [timing_name $name]] [lindex [get_lib_cells [$twin_master getName]] 0]
        dict set replaced $name 1
        lappend replaced_rows [format "%-40s %-24s %-24s %-8s %8s" $name $master [$twin_master getName] - -]
        continue
    }

    if {![dict exists $replacements $function]} {
        error "eco: no replacement for $master ($name)"
    }
    set rule [dict get $replacements $function]

    # The pair with more setup slack moves into the AND2
    set best_slack -1e30
    foreach pair [dict get $rule pairs] {
        set slack [tcl::mathfunc::min {*}[lmap pin $pair { get_property [get_pins [timing_name $name/$pin]] slack_max }]]
        if {$slack > $best_slack} {
            set best_slack $slack
            set moved $pair
        }
    }
    set kept_pair [lindex [lsearch -all -inline -not -exact [dict get $rule pairs] $moved] 0]

    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]

    set gate_master [$db findMaster [dict get $rule gate]_$flavour]
    set pair_master [$db findMaster [dict get $rule pair]_$flavour]
    if {$gate_master eq "NULL" || $pair_master eq "NULL"} {
        error "eco: [dict get $rule gate] or [dict get $rule pair] is missing in $flavour"
    }

    # The gate takes the banned cell's name, place and fence, and the AND2
    # starts on the same spot and in the same fence for the placer to move.
    odb::dbInst_destroy $inst
    set gate [odb::dbInst_create $block $gate_master $name]
    set pair [odb::dbInst_create $block $pair_master ${name}_eco_and]
    set joined [odb::dbNet_create $block ${name}_eco_pair]
    foreach cell [list $gate $pair] {
        $cell setOrient $orient
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        if {$group ne "NULL"} { $group addInst $cell }
    }

    [$pair findITerm A] connect [dict get $nets [lindex $moved 0]]
    [$pair findITerm B] connect [dict get $nets [lindex $moved 1]]
    [$pair findITerm Y] connect $joined
    foreach gate_pin [dict get $rule kept] old_pin $kept_pair {
        [$gate findITerm $gate_pin] connect [dict get $nets $old_pin]
    }
    [$gate findITerm [dict get $rule joined]] connect $joined
    foreach {gate_pin old_pin} [dict get $rule same] {
        [$gate findITerm $gate_pin] connect [dict get $nets $old_pin]
    }

    dict set replaced $name 1
    lappend replaced_rows [format "%-40s %-24s %-24s %-8s %8.1f" $name $master [$gate_master getName] \
        [join $moved +] $best_slack]
}
global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $kept_spef }
file delete $kept_spef
lappend timing_rows [timing_row "banned cells replaced"]

# ============================================================================
# Repair rounds at the new capacitance
# ============================================================================
set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $eco_dont_use} { lappend left [$inst getName] }
}
if {[llength $left]} { error "eco: [llength $left] banned instances left, [lrange $left 0 9]" }

set case_values {}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach {- value port} [regexp -all -inline {set_case_analysis\s+([01])\s+\[get_ports\s+([^]\s]+)\]} $sdc_text] {
    dict set case_values $port $value
}
if {![dict size $case_values]} { error "eco: no case analysis found in $sdc_file" }

source [file join [file dirname [info script]] .. flow top gate_enables.tcl]

# ============================================================================
# Clock of the far link stages
# ============================================================================
# The west strip's port registers stand behind the trunk's pad cells, which
# the frozen top needs for its port budgets, so a link's port stage is
# clocked about 96 ps after the slice stage at the far end of the row
# (r15 run d, link 7). Those links cross the row, and the sign-off's
# extraction reads them up to 42 ps slower than the flow's: it puts the
# capacitance of a long straight wire at its far end, where the flow's
# spreads it along the wire. At the new capacitance link 7 missed setup at
# sign-off by 26.4 ps, with 106.7 ps to spare after its slice stage and
# 105.4 ps of hold at its clock gates' enables (both at sign-off). A slice
# stage whose input setup reads under eco_link_floor in the flow, a floor
# that covers that gap, therefore takes clock pad cells ahead of its clock
# gates, the fewest that bring it over the floor, while the paths that
# leave the stage keep their setup floor and the paths into it and into
# its gates' enables keep their hold floor at both corners.
set eco_link_floor       55.0
set eco_link_leave_floor 30.0
set eco_link_hold_floor  20.0
set eco_link_pad_cell    [lindex $clock_pad_cells 0]
set eco_link_pads_max    6

proc path_slack {delay corner args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1] 0]
    if {$path eq ""} { return 1e9 }
    return [get_property $path slack]
}

# Setup into the stage's registers and out of them at SS; hold into them
# and into the clock gates' enables at SS and FF, the worse of the two
proc link_slacks {link} {
    set ends  [get_pins -quiet "u_link_pipe_${link}.u_slice_stage.g_entry*entry_q*/D"]
    set flops [get_cells -quiet "u_link_pipe_${link}.u_slice_stage.g_entry*entry_q*"]
    set gates [get_pins -quiet "u_link_pipe_${link}.u_slice_stage.g_entry*u_gate.u_cell/ENA"]
    if {![llength $ends] || ![llength $gates]} { error "eco: link $link has no slice stage registers or gates" }
    set hold 1e9
    foreach corner {SS FF} {
        set hold [expr {min($hold, [path_slack min $corner -to $ends], [path_slack min $corner -to $gates])}]
    }
    return [list [path_slack max SS -to $ends] [path_slack max SS -from $flops] $hold]
}

proc link_chain {net loads count name} {
    global eco_link_pad_cell
    set block [ord::get_db_block]
    set box [[lindex $loads 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set group [[[lindex $loads 0] getInst] getGroup]
    foreach load $loads { $load disconnect }
    set insts {}
    set input $net
    for {set step 0} {$step < $count} {incr step} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_link_pad_cell] ${name}_$step]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} { $group addInst $inst }
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create $block ${name}_${step}_out]
        $input setSigType CLOCK
        [$inst findITerm Y] connect $input
        lappend insts $inst
    }
    foreach load $loads { $load connect $input }
    return $insts
}

proc link_unchain {net loads insts} {
    foreach load $loads { $load disconnect }
    foreach inst $insts {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach load $loads { $load connect $net }
}

# The clock gates are held with the rest of the tree, and a held cell's
# pins can't be moved to another net, so the gates are let go meanwhile.
set link_gates [get_cells -quiet "u_link_pipe_*.u_slice_stage.g_entry*u_gate.u_cell"]
if {![llength $link_gates]} { error "eco: no clock gates found in the link slice stages" }
unset_dont_touch $link_gates

set link_rows [list [format "%-6s %8s %8s %8s %5s %8s %8s %8s" link "in" "out" "hold" pads "in" "out" "hold"]]
set link_pads {}
for {set link 0} {$link < $slice_count} {incr link} {
    lassign [link_slacks $link] into leave hold
    if {$into >= $eco_link_floor} {
        lappend link_rows [format "%-6d %8.1f %8.1f %8.1f %5d" $link $into $leave $hold 0]
        continue
    }
    # The gates' clock pins, by the net that feeds them
    set by_net [dict create]
    foreach pin [get_pins "u_link_pipe_${link}.u_slice_stage.g_entry*u_gate.u_cell/CLK"] {
        set iterm [$block findITerm [get_full_name $pin]]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set chosen {}
    for {set count 1} {$count <= $eco_link_pads_max} {incr count} {
        set chains [dict create]
        set index 0
        dict for {net_name loads} $by_net {
            dict set chains $net_name [link_chain [$block findNet $net_name] $loads $count link_pad_${link}_[incr index]]
        }
        lassign [link_slacks $link] got_into got_leave got_hold
        set fits [expr {$got_leave >= $eco_link_leave_floor && $got_hold >= $eco_link_hold_floor}]
        if {$fits} { set chosen [list $count $got_into $got_leave $got_hold] }
        dict for {net_name insts} $chains {
            link_unchain [$block findNet $net_name] [dict get $by_net $net_name] $insts
        }
        if {!$fits || $got_into >= $eco_link_floor} break
    }
    if {$chosen eq ""} {
        lappend link_rows [format "%-6d %8.1f %8.1f %8.1f %5d" $link $into $leave $hold 0]
        continue
    }
    lassign $chosen count got_into got_leave got_hold
    set index 0
    dict for {net_name loads} $by_net {
        set insts [link_chain [$block findNet $net_name] $loads $count link_pad_${link}_[incr index]]
        lappend link_pads {*}[lmap inst $insts { $inst getName }]
    }
    lappend link_rows [format "%-6d %8.1f %8.1f %8.1f %5d %8.1f %8.1f %8.1f" $link $into $leave $hold \
        $count $got_into $got_leave $got_hold]
}
set_dont_touch $link_gates
if {[llength $link_pads]} {
    lappend clock_held {*}$link_pads
    set_dont_touch [get_cells [lmap name $link_pads { timing_name $name }]]
}
puts "eco: link stage clocks, setup in and out at SS and hold at SS and FF, before and after (ps)"
puts [join $link_rows \n]
lappend timing_rows [timing_row "far link stages padded"]

# Each round repairs, routes the changed nets and extracts the whole top
# again. In the first, routed nets keep their extracted parasitics and
# changed nets take estimates. The second repairs on the extraction of the
# first, where a net split on estimates may read slower.
set routed_states $frozen_states
set routed_nets   $frozen_nets
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
    if {$eco_round > 1} {
        set_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]]
        set routed_states [cell_states]
        set routed_nets   [dict create]
        foreach name [dict keys $routed_states] {
            dict set routed_nets $name [signal_nets [$block findInst $name]]
        }
        remove_fillers
        set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
        set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
        global_route -start_incremental
    }

    # Repair
    set slew_margin [expr {$eco_round == $eco_rounds ? $eco_last_slew_margin : $eco_slew_margin}]
    set ::gate_enable_nets {}
    repair_slew $slew_margin
    repair_eco
    tap_gate_enables $eco_gate_setup_margin $eco_hold_margin
    repair_slew $slew_margin
    detailed_placement
    check_placement -verbose
    unset_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]]
    lassign [changed_cells $frozen_states] changed removed
    puts "eco: round $eco_round, [llength $changed] cells changed or added, [llength $removed] removed,\
        [llength [moved_cells $frozen_states]] frozen cells moved"
    lappend timing_rows [timing_row "round $eco_round, estimated"]

    # Wires of every net whose cells changed or came since the last route,
    # or whose pins moved to another net, are taken out, so that the router
    # lays them anew instead of mending old wires to the old pins.
    set touched $::gate_enable_nets
    set round_changed 0
    dict for {name state} [cell_states] {
        if {[dict exists $routed_states $name] && [dict get $routed_states $name] eq $state} continue
        incr round_changed
        lappend touched {*}[signal_nets [$block findInst $name]]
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
    puts "eco: round $eco_round, $round_changed cells changed or added, wires of $rerouted nets taken out"

    global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion_$eco_round.rpt

    # Fill and detailed route
    # Gaps next to SLVT cells take the SLVT fillers, whose implant matches.
    set fill_cells [concat $kit_fill_cells [lmap cell $kit_fill_cells { regsub {_L$} $cell {_SL} }]]
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    detailed_route \
        -output_drc           $report_dir/6_eco_route_drc.rpt \
        -bottom_routing_layer $route_bottom \
        -top_routing_layer    $route_top \
        -verbose              1

    # The database and DEF are written before extraction, which drops the
    # router's patches.
    write_db      $out_dir/6_final.odb
    write_def     $out_dir/6_final.def
    write_verilog $out_dir/6_final.v

    extract_parasitics -ext_model_file $eco_rules
    write_spef $eco_spef
    foreach corner {SS FF} { read_spef -corner $corner $eco_spef }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    lappend timing_rows [timing_row "round $eco_round, extracted"]
}

# ============================================================================
# Reports
# ============================================================================
lassign [changed_cells $frozen_states] changed removed
set report [open $report_dir/6_eco_cells.rpt w]
puts $report "banned instances replaced: [llength $replaced_rows]"
puts $report [format "%-40s %-24s %-24s %-8s %8s" instance banned gate "to AND2" slack]
foreach row $replaced_rows { puts $report $row }
puts $report ""
puts $report "link stage clocks, setup in and out at SS and hold at SS and FF, before and after (ps):"
foreach row $link_rows { puts $report $row }
puts $report ""
puts $report "cells with logic, frozen: [dict size $frozen_states]"
puts $report "changed or added:         [llength $changed]"
puts $report "removed:                  [llength $removed]"
close $report

set report [open $report_dir/6_eco_timing.rpt w]
puts $report [join $timing_rows \n]
close $report
puts [join $timing_rows \n]

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count $report_endpoints -format end  > $report_dir/6_eco_ends.rpt
report_checks -path_delay min -group_path_count $report_endpoints -format end >> $report_dir/6_eco_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count $report_paths \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report_dir/6_eco_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count $report_paths \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report_dir/6_eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_eco_checks.rpt
report_clock_skew > $report_dir/6_eco_skew.rpt
