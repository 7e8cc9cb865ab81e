# ============================================================================
# slice_eco.tcl: kit-update ECO on the frozen routed slice
# ============================================================================

source [file join [file dirname [info script]] .. flow slice config.tcl]
set_thread_count $threads

set frozen_db   $::env(ECO_FROZEN_DB)
set kit_update  $::env(ECO_KIT_DIR)
set out_dir     $::env(ECO_OUT_DIR)
set report_dir  $out_dir/reports
file mkdir $report_dir

read_db $frozen_db

define_corners SS FF
foreach corner {SS FF} {
    foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# Updated layer RC and cell bars
# The banned list names RVT cells too, which are never loaded, so every bar
# goes through get_lib_cells -quiet.
source $kit_update/set_layer_rc.tcl
source $kit_update/dont_use.tcl
set_dont_use [get_lib_cells -quiet [concat $kit_dont_use $eco_dont_use]]

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# ECO settings
# ============================================================================
set eco_rules         $kit_update/rcx_patterns.rules
set eco_spef          $out_dir/6_final.spef
# Both margins aim past zero because sign-off extracts the wires afresh
# and the top times the slice flat. Hold takes the flow's own margin.
set eco_setup_margin  10.0
set eco_hold_margin   $hold_margin
set eco_repair_rounds 3

# Banned cells and the legal gates that take over their function. The gate
# keeps the banned cell's name and place. One input pair moves into a new
# AND2, which drives the gate's joined pin, and the gate's kept pins take
# the other pair. The pair with more setup slack is the one that moves.
#   AOI221 = !(A1 A2 + B1 B2 + C) = AOI211(kept pair, AND2(moved pair), C)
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

# Detailed placement of the changed cells alone. Fill and taps are held,
# and so is every cell that keeps its frozen place without growing, since
# it is still legal there.
proc place_changed {frozen} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        set name   [$inst getName]
        set held   [expr {[$master isFiller] || [string match *WELLTAP [$master getType]]}]
        if {!$held && [dict exists $frozen $name]} {
            lassign [dict get $frozen $name] frozen_master x y orient
            set frozen_width [[[ord::get_db] findMaster $frozen_master] getWidth]
            set held [expr {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]
                            && [$master getWidth] <= $frozen_width}]
        }
        if {$held} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ============================================================================
# Frozen slice at the new capacitance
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

set_routing_layers -signal $route_bottom-$route_top -clock $clock_route_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
set_thread_count $route_threads
global_route -start_incremental
set_thread_count $threads

puts "eco: [llength $banned] banned instances"

set replaced_rows {}
foreach inst $banned {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> function flavour]} {
        error "eco: cannot read the cell name $master of $name"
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

    # The gate takes the banned cell's name and place, and the AND2 starts
    # on the same spot for the placer to move.
    odb::dbInst_destroy $inst
    set gate [odb::dbInst_create $block $gate_master $name]
    set pair [odb::dbInst_create $block $pair_master ${name}_eco_and]
    set joined [odb::dbNet_create $block ${name}_eco_pair]
    foreach cell [list $gate $pair] {
        $cell setOrient $orient
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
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

    lappend replaced_rows [format "%-40s %-24s %-24s %-8s %8.1f" $name $master [$gate_master getName] \
        [join $moved +] $best_slack]
}
global_connect

place_changed $frozen_states

estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $kept_spef }
file delete $kept_spef
lappend timing_rows [timing_row "banned cells replaced"]

# ============================================================================
# Repair at the new capacitance
# ============================================================================
# Routed nets keep their extracted parasitics and changed nets take
# estimates, so the repairs see the new capacitance throughout.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold  -hold_margin  $eco_hold_margin
place_changed $frozen_states

# Frozen cells keep their places. Repair may move a cell, or size it up
# where it no longer fits, so that the placer moves it. Such a cell goes
# back to its frozen size and place and is kept from further repair, which
# runs again around it. The last round only puts cells back.
set held {}
for {set round 1} {$round <= $eco_repair_rounds + 1} {incr round} {
    set moved [moved_cells $frozen_states]
    puts "eco: round $round, [llength $moved] frozen cells moved"
    if {![llength $moved]} break
    # A held cell that the placer pushed aside is put back too.
    if {[llength $held]} { unset_dont_touch $held }
    foreach name $moved {
        lassign [dict get $frozen_states $name] master x y orient
        set cell [get_cells [timing_name $name]]
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        lappend held $cell
    }
    set_dont_touch $held
    if {$round <= $eco_repair_rounds} {
        repair_timing -setup -setup_margin $eco_setup_margin
        repair_timing -hold  -hold_margin  $eco_hold_margin
    }
    place_changed $frozen_states
}
if {[llength $held]} { unset_dont_touch $held }
set moved [moved_cells $frozen_states]
if {[llength $moved]} { error "eco: [llength $moved] frozen cells moved, [lrange $moved 0 9]" }
lappend timing_rows [timing_row "repaired, estimated"]

# Wires of every net whose pins changed or moved are taken out, so the
# router lays them anew instead of mending old wires to the old pins.
lassign [changed_cells $frozen_states] changed removed
set touched {}
foreach name $changed {
    set inst [$block findInst $name]
    lappend touched {*}[signal_nets $inst]
    if {[dict exists $frozen_nets $name]} { lappend touched {*}[dict get $frozen_nets $name] }
}
foreach name $removed { lappend touched {*}[dict get $frozen_nets $name] }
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
puts "eco: [llength $changed] cells changed or added, [llength $removed] removed, wires of $rerouted nets taken out"

set_thread_count $route_threads
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# ============================================================================
# Fill and detailed route
# ============================================================================
set fill_cells [concat $kit_fill_cells [lmap cell $kit_fill_cells { regsub {_L$} $cell {_SL} }]]
filler_placement $fill_cells
global_connect
check_placement -verbose

# Grid V1 keep-outs
# The router needs the same keep-outs as in the first route. This code and
# the bank keep-outs below are copied from the slice's route.tcl, which
# stays as it was frozen.
set v1_layer [[[ord::get_db] getTech] findLayer V1]
set keepout  [ord::microns_to_dbu $grid_v1_keepout]
set route_keepouts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set cuts [lmap shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "V1"} continue
                list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }]
            if {![llength $cuts]} continue
            set x0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
            set y0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
            set x1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
            set y1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
            lappend route_keepouts [odb::dbObstruction_create $block $v1_layer \
                [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
        }
    }
}
puts "route: [llength $route_keepouts] V1 keep-outs around the grid's via arrays"

# Bank pin edge keep-outs
set m5_layer [[[ord::get_db] getTech] findLayer M5]
set near     [ord::microns_to_dbu [lindex $bank_pin_strip 0]]
set far      [ord::microns_to_dbu [lindex $bank_pin_strip 1]]
lassign [bank_column_edges] west_edge east_edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] <= $west_edge} {
        set x0 [expr {[$box xMax] - $far}]
        set x1 [expr {[$box xMax] - $near}]
    } else {
        set x0 [expr {[$box xMin] + $near}]
        set x1 [expr {[$box xMin] + $far}]
    }
    lappend route_keepouts [odb::dbObstruction_create $block $m5_layer $x0 [$box yMin] $x1 [$box yMax]]
}

detailed_route \
    -output_drc           $report_dir/6_eco_route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer    $route_top \
    -verbose              1

foreach obstruction $route_keepouts { odb::dbObstruction_destroy $obstruction }
set_thread_count $threads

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
report_checks -path_delay max -group_path_count $report_paths -format end > $report_dir/6_eco_ends.rpt
report_checks -path_delay min -group_path_count $report_paths -format end >> $report_dir/6_eco_ends.rpt
report_checks -path_delay max -group_path_count $report_paths -fields {fanout cap slew} -digits 1 \
    > $report_dir/6_eco_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -fields {fanout cap slew} -digits 1 \
    > $report_dir/6_eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_eco_checks.rpt
