# ============================================================================
# top_eco.tcl: kit-update ECO on the frozen routed top
# ============================================================================

source [file join [file dirname [info script]] .. flow top config.tcl]
set_thread_count $threads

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
set eco_setup_margin  $cts_setup_margin
set eco_hold_margin   $hold_margin
set eco_slew_margin   $cts_slew_margin
set eco_repair_rounds 3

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

# Keeps a cell from further repair, unless the frozen flow already held it
proc hold_cell {name} {
    global eco_held
    if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} return
    set_dont_touch [get_cells [timing_name $name]]
    lappend eco_held $name
}

# Detailed placement of the changed cells alone. Fill, taps and fixed cells
# are held, and so is every frozen cell in its frozen place, so that only
# new and displaced cells move. A frozen cell that repair sized up in place
# goes back to its base size first where it now reaches into its right-hand
# neighbour or out of its row or fence, and is kept from further repair.
proc place_changed {frozen base} {
    set block [ord::get_db_block]
    set rows  [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Held cells, and every obstacle by row
    set locked {}
    set lines  [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set status [$inst getPlacementStatus]
        if {[$master isBlock] || $status ni {PLACED FIRM FIXED LOCKED}} continue
        if {$status eq "PLACED"} {
            set name [$inst getName]
            set kept [expr {[$master isFiller] || [string match *WELLTAP [$master getType]]}]
            if {!$kept && [dict exists $frozen $name]} {
                lassign [dict get $frozen $name] - x y orient
                set kept [expr {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]}]
            }
            if {!$kept} continue
            lappend locked $inst
        }
        set box [$inst getBBox]
        dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }

    # Cells that grew too far
    foreach {y cells} $lines {
        set cells [lsort -integer -index 0 $cells]
        set segments [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
        for {set index 0} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells $index] x0 x1 inst
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base $name]} continue
            set base_master [[ord::get_db] findMaster [dict get $base $name]]
            if {[[$inst getMaster] getWidth] <= [$base_master getWidth]} continue
            set limit [expr {$index + 1 < [llength $cells] ? [lindex $cells $index+1 0] : 1 << 62}]
            set end -1
            foreach segment $segments {
                lassign $segment low high
                if {$low <= $x0 && $x0 < $high} { set end $high }
            }
            set limit [expr {min($limit, $end)}]
            set group [$inst getGroup]
            if {$group ne "NULL"} {
                foreach box [[$group getRegion] getBoundaries] {
                    if {[$box xMin] <= $x0 && $x0 < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
                        set limit [expr {min($limit, [$box xMax])}]
                    }
                }
            }
            if {$x1 <= $limit} continue
            replace_cell [get_cells [timing_name $name]] [lindex [get_lib_cells [$base_master getName]] 0]
            hold_cell $name
        }
    }

    foreach inst $locked { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Setup, then hold with the kit's delay cells allowed, as in the routing
# stage. Setup repair takes out no buffer, since a removed frozen cell
# breaks the frozen placement, and leaves out its last pass, which may
# change the clock tree. The cells that it moves are put back later.
proc repair_eco {} {
    global eco_setup_margin eco_hold_margin hold_cells hold_buffer_percent
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use [get_lib_cells $hold_cells]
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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(port_buffer_.*|output\d+)$} [$inst getName]]} {
        incr port_held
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
puts "eco: [llength $frozen_held] cells held ($port_held port buffers), [llength $trunk_nets] trunk nets"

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
extract_parasitics -ext_model_file $eco_rules
write_spef $eco_spef
foreach corner {SS FF} { read_spef -corner $corner $eco_spef }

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

# Each frozen cell may go back to its frozen master, or a replaced cell to
# the cell that replaced it.
set base_masters [dict create]
dict for {name state} $frozen_states {
    set inst [$block findInst $name]
    dict set base_masters $name [expr {[dict exists $replaced $name] ? [[$inst getMaster] getName] : [lindex $state 0]}]
}
set eco_held {}

place_changed $frozen_states $base_masters

estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $kept_spef }
file delete $kept_spef
lappend timing_rows [timing_row "banned cells replaced"]

# ============================================================================
# Repair at the new capacitance
# ============================================================================
# Routed nets keep their extracted parasitics and changed nets take
# estimates, so the repairs see the new capacitance throughout. The input
# ports' own hold margin of the tree stage is not used, because their wires
# are extracted here. Capacitance is repaired to the limit.
repair_design -slew_margin $eco_slew_margin
repair_eco
place_changed $frozen_states $base_masters

# Frozen cells keep their places. Repair shifts cells along late paths and
# out of the way of its hold buffers, held cells too. Such a cell goes back
# to its place, at its base size if it grew, and is kept from further
# repair, which runs again around it. The last round only puts cells back.
for {set round 1} {$round <= $eco_repair_rounds + 1} {incr round} {
    set moved [moved_cells $frozen_states]
    puts "eco: round $round, [llength $moved] frozen cells moved"
    if {![llength $moved]} break
    foreach name $moved {
        lassign [dict get $frozen_states $name] - x y orient
        set inst        [$block findInst $name]
        set base_master [$db findMaster [dict get $base_masters $name]]
        if {[[$inst getMaster] getWidth] > [$base_master getWidth]} {
            replace_cell [get_cells [timing_name $name]] [lindex [get_lib_cells [$base_master getName]] 0]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        hold_cell $name
    }
    if {$round <= $eco_repair_rounds} { repair_eco }
    place_changed $frozen_states $base_masters
}
if {[llength $eco_held]} { unset_dont_touch [get_cells [lmap name $eco_held { timing_name $name }]] }
if {[llength $clock_held]} { unset_dont_touch [get_cells [lmap name $clock_held { timing_name $name }]] }
set moved [moved_cells $frozen_states]
if {[llength $moved]} { error "eco: [llength $moved] frozen cells moved, [lrange $moved 0 9]" }
lassign [changed_cells $frozen_states] changed removed
if {[llength $removed]} { error "eco: [llength $removed] frozen cells removed, [lrange $removed 0 9]" }
lappend timing_rows [timing_row "repaired, estimated"]

# Wires of every net whose pins changed or moved are taken out, so the
# router lays them anew instead of mending old wires to the old pins.
set touched {}
foreach name $changed {
    set inst [$block findInst $name]
    lappend touched {*}[signal_nets $inst]
    if {[dict exists $frozen_nets $name]} { lappend touched {*}[dict get $frozen_nets $name] }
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
puts "eco: [llength $changed] cells changed or added, wires of $rerouted nets taken out"

global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# ============================================================================
# Fill and detailed route
# ============================================================================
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

# ============================================================================
# Results
# ============================================================================
set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $eco_dont_use} { lappend left [$inst getName] }
}
if {[llength $left]} { error "eco: [llength $left] banned instances left, [lrange $left 0 9]" }

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v

extract_parasitics -ext_model_file $eco_rules
write_spef $eco_spef
foreach corner {SS FF} { read_spef -corner $corner $eco_spef }
lappend timing_rows [timing_row "routed, extracted"]

# ============================================================================
# Reports
# ============================================================================
lassign [changed_cells $frozen_states] changed removed
set report [open $report_dir/6_eco_cells.rpt w]
puts $report "banned instances replaced: [llength $replaced_rows]"
puts $report [format "%-40s %-24s %-24s %-8s %8s" instance banned gate "to AND2" slack]
foreach row $replaced_rows { puts $report $row }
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
