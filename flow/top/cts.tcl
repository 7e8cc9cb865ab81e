# ============================================================================
# cts.tcl: top clock tree, balance and repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/placed.odb
apply_tool_settings
read_corner_views $clock_corners
read_sdc $sdc_file
set_dont_use $kit_dont_use

source $kit_dir/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock  -layer  $clock_estimate_layer

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Helpers
# ============================================================================
# Arrival of the rising clock edge at a pin, midway between early and late,
# as the port budgets count it
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0} { error "clock_arrival: no rising clk edge at [get_full_name $pin]" }
    scan [string range $text [expr {$at + 10}] end] %f:%f early late
    return [expr {($early + $late) / 2}]
}

# Clock pins of the registers below an instance of the clock network
proc clock_cone {inst} {
    set pins {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} { continue }
            set next [$load getInst]
            if {[[$next getMaster] isBlock]} { continue }
            if {[clock_driver $next]} {
                lappend pins {*}[clock_cone $next]
            } else {
                lappend pins $load
            }
        }
    }
    return $pins
}

# A buffer or gate of the clock network drives a clock from its output
proc clock_driver {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$pin getName]]]} {
            return 1
        }
    }
    return 0
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival [sta::find_pin [$pin getName]] $corner]}] }
    return [expr {$sum / [llength $pins]}]
}

# The builder keeps its cells out of every fence, and the strips have no
# free rows outside theirs, so the fences are taken away while a tree is
# built and put back as they were. Its cells then join the fence that holds
# every register below them and are legalized there. With the fences in
# place, the result stages' branches came out with 30 ps of skew.
proc open_fences {} {
    global saved_fences
    set block [ord::get_db_block]
    set saved_fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set members [lmap inst [$group getInsts] { $inst getName }]
        lappend saved_fences [list [$group getName] [$region getRegionType] $boxes $members]
    }
    foreach group [$block getGroups] {
        set region [$group getRegion]
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

proc close_fences {} {
    global saved_fences
    set block [ord::get_db_block]
    foreach entry $saved_fences {
        lassign $entry name type boxes members
        set region [odb::dbRegion_create $block $name]
        foreach box $boxes { odb::dbBox_create $region {*}$box }
        $region setRegionType $type
        set group [odb::dbGroup_create $region $name]
        foreach member $members { $group addInst [$block findInst $member] }
    }
}

proc adopt_clock_cells {before} {
    set block [ord::get_db_block]
    close_fences
    set adopted 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} { continue }
        set groups {}
        foreach pin [clock_cone $inst] {
            set group [[$pin getInst] getGroup]
            dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] 1
        }
        set name [lindex [dict keys $groups] 0]
        if {[dict size $groups] == 1 && $name ne ""} {
            [$block findGroup $name] addInst $inst
            incr adopted
        }
    }
    detailed_placement
    return $adopted
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# ============================================================================
# Trunk
# ============================================================================
source [file join [file dirname [info script]] clock_trunk.tcl]

# ============================================================================
# Gated branches
# ============================================================================
# The builder leaves a net behind a clock gate without a tree unless it is
# listed. The branches behind the gates and the branch buffers are built
# first, so that the column trees see the delay behind each of them. The
# APB clock gets its own tree here.
set gated_nets {}
dict for {tap net} $trunk_taps {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || ![clock_driver $inst]} { continue }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend gated_nets [[$pin getNet] getName] }
        }
    }
}
puts "cts: [llength $gated_nets] clock gate outputs"
lappend gated_nets [[[$block findBTerm apb_pclk] getNet] getName]

set before [instance_names]
open_fences
clock_tree_synthesis \
    -clk_nets   $gated_nets \
    -root_buf   $cts_root_buffer \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -max_slew   $cts_max_slew
puts "cts: [adopt_clock_cells $before] gate branch cells placed in their fences"

# ============================================================================
# Column trees
# ============================================================================
set before [instance_names]
open_fences
clock_tree_synthesis \
    -clk_nets   [lmap {tap net} $trunk_taps { $net getName }] \
    -root_buf   $cts_root_buffer \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -max_slew   $cts_column_slew
puts "cts: [adopt_clock_cells $before] column tree cells placed in their fences"

# ============================================================================
# Balance
# ============================================================================
# Chains of buffers bring the branches of each column together, then every
# tap's registers to one mean arrival, as near as one chain comes at both
# corners. Each slice pin then hangs on its tap behind a chain that puts the
# pin one slice mean latency before its column's registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

dict for {column pin} $trunk_slice_pins {
    $pin connect [dict get $trunk_taps $column]
}

# The branches are measured on global-route estimates, which price each
# wire on the layers that it will take. On placement estimates, which
# price every clock wire on the estimate layer, the west strip's port
# registers came out 36 ps after the registers' mean at SS once routed,
# and a global route of an earlier tree, before any repair, already showed
# most of that. The chains that bring them together are short, and are
# tried on placement estimates. Each chosen chain is routed incrementally.
set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
global_route
estimate_parasitics -global_routing
global_route -start_incremental

proc clock_estimate {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

set slice_mean {}
foreach corner $clock_corners {
    dict set slice_mean $corner [slice_clock_mean $corner]
}

# A chain of count cells from the net to the loads, placed at the first
# load, where the net's wire ran before. A clock chain whose driver stands
# in the same fence as its first load is spread evenly along the way
# between them instead. Left at the load, the west tap's chain hung 166 um
# of bare wire on the tap, whose delay (65 ps once routed, about a third
# of that estimated) is the same at every corner; spread, the chain's
# cells carry the distance and scale between corners like the rest of the
# tree.
proc insert_chain {net loads master count name {type CLOCK}} {
    set block [ord::get_db_block]
    set box [[lindex $loads 0] getBBox]
    set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set from_x $load_x
    set from_y $load_y
    set load_group [[[lindex $loads 0] getInst] getGroup]
    if {$type eq "CLOCK" && $load_group ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || [[$iterm getInst] getGroup] ne $load_group} continue
            set driver_box [$iterm getBBox]
            set from_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
            set from_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        }
    }
    foreach load $loads { $load disconnect }
    set insts {}
    set input $net
    for {set step 0} {$step < $count} {incr step} {
        set share [expr {double($step + 1) / ($count + 1)}]
        if {$from_x == $load_x && $from_y == $load_y} { set share 1.0 }
        set location [list [expr {round($from_x + $share * ($load_x - $from_x))}] \
                           [expr {round($from_y + $share * ($load_y - $from_y))}]]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$step]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create $block ${name}_${step}_out]
        $input setSigType $type
        [$inst findITerm Y] connect $input
        lappend insts $inst
    }
    foreach load $loads { $load connect $input }
    return $insts
}

proc remove_chain {net loads insts} {
    foreach load $loads { $load disconnect }
    foreach inst $insts {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach load $loads { $load connect $net }
}

# A chain joins the fence of the cell that it drives, so that the legalizer
# keeps it there. Left outside, the legalizer took the chains up to 160 um
# along the full channels, and the west strip came out 35 ps late at FF
# once extracted.
proc join_load_group {insts load} {
    set group [[$load getInst] getGroup]
    if {$group eq "NULL"} { return }
    foreach inst $insts { $group addInst $inst }
}

# The chain whose delay at the loads comes nearest the wanted delay at
# every corner named in wanted, tried and timed one at a time. It returns
# the chain's cells and the delay that it gave at each corner.
proc best_chain {net loads wanted name} {
    global clock_pad_cells clock_pad_longest
    set probe [sta::find_pin [[lindex $loads 0] getName]]
    estimate_parasitics -placement
    set start {}
    set best_miss 0.0
    dict for {corner delay} $wanted {
        dict set start $corner [clock_arrival $probe $corner]
        set best_miss [expr {max($best_miss, abs($delay))}]
    }
    set best {}
    foreach master $clock_pad_cells {
        for {set count 1} {$count <= $clock_pad_longest} {incr count} {
            set insts [insert_chain $net $loads $master $count $name]
            estimate_parasitics -placement
            set miss 0.0
            set late 1
            set delays {}
            dict for {corner delay} $wanted {
                set got [expr {[clock_arrival $probe $corner] - [dict get $start $corner]}]
                dict set delays $corner $got
                set miss [expr {max($miss, abs($got - $delay))}]
                if {$got < $delay} { set late 0 }
            }
            remove_chain $net $loads $insts
            if {$miss < $best_miss} {
                set best_miss $miss
                set best [list $master $count $delays]
            }
            if {$late} { break }
        }
    }
    if {$best eq ""} {
        clock_estimate
        return [list {} [dict map {corner delay} $wanted { expr {0.0} }]]
    }
    lassign $best master count delays
    set insts [insert_chain $net $loads $master $count $name]
    clock_estimate
    return [list $insts $delays]
}

# Clock inputs of the gates and branch buffers below an instance of a
# column tree, where the gated branches start
proc branch_inputs {inst roots} {
    set inputs {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} { continue }
            set next [$load getInst]
            if {[dict exists $roots [$next getName]]} {
                lappend inputs $load
            } elseif {[clock_driver $next]} {
                lappend inputs {*}[branch_inputs $next $roots]
            }
        }
    }
    return $inputs
}

# Within a column the builder leaves its gates and branch buffers up to
# 30 ps apart, more than the port registers' budget allows. Each early
# branch gets a chain at its clock input that brings its registers to the
# latest branch of the same tap.
set roots {}
foreach name $gated_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} { dict set roots [[$iterm getInst] getName] 1 }
    }
}
set balance_insts {}
set branch_count 0
dict for {tap net} $trunk_taps {
    set means {}
    foreach input [branch_inputs [$block findInst clock_tap_$tap] $roots] {
        set pins [clock_cone [$input getInst]]
        foreach corner $clock_corners { dict set means $input $corner [mean_arrival $pins $corner] }
    }
    set latest {}
    foreach corner $clock_corners {
        dict set latest $corner [tcl::mathfunc::max {*}[lmap {input time} $means { dict get $time $corner }]]
    }
    dict for {input time} $means {
        set wanted [dict map {corner late} $latest { expr {$late - [dict get $time $corner]} }]
        if {[tcl::mathfunc::max {*}[dict values $wanted]] < $clock_tolerance} { continue }
        lassign [best_chain [$input getNet] [list $input] $wanted clock_level_[incr branch_count]] insts delays
        join_load_group $insts $input
        lappend balance_insts {*}$insts
    }
}
puts "cts: [llength $balance_insts] cells balance the branches within each column"

# Registers below each tap and their mean arrival at every corner
set tap_pins {}
set tap_mean {}
dict for {tap net} $trunk_taps {
    set pins [clock_cone [$block findInst clock_tap_$tap]]
    dict set tap_pins $tap $pins
    foreach corner $clock_corners {
        dict set tap_mean $tap $corner [mean_arrival $pins $corner]
    }
}

# The target at each corner is the latest tap's mean there. Where a slice
# pin on its bare tap is already too late for its column, the targets move
# later in proportion.
set targets {}
foreach corner $clock_corners {
    set latest 0.0
    dict for {tap means} $tap_mean { set latest [expr {max($latest, [dict get $means $corner])}] }
    dict set targets $corner $latest
}
foreach corner $clock_pin_corners {
    set need [dict get $targets $corner]
    dict for {column pin} $trunk_slice_pins {
        set arrival [clock_arrival [sta::find_pin [$pin getName]] $corner]
        set need [expr {max($need, $arrival + [dict get $slice_mean $corner])}]
    }
    set scale [expr {$need / [dict get $targets $corner]}]
    set targets [dict map {other time} $targets { expr {$time * $scale} }]
}
puts "cts: registers balanced to [dict map {corner time} $targets {format %.1f $time}] ps"

dict for {tap net} $trunk_taps {
    set wanted [dict map {corner time} $targets { expr {$time - [dict get $tap_mean $tap $corner]} }]
    if {[tcl::mathfunc::max {*}[dict values $wanted]] < $clock_tolerance} { continue }
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend loads $load }
    }
    lassign [best_chain $net $loads $wanted clock_pad_$tap] insts delays
    join_load_group $insts [lindex $loads 0]
    lappend balance_insts {*}$insts
    puts "cts: tap $tap registers behind [llength $insts] cells,\
        [dict map {corner delay} $delays {format %.1f $delay}] ps for [dict map {corner delay} $wanted {format %.1f $delay}]"
}

# Each slice pin goes the slice's mean latency ahead of its column's
# registers, measured again now that they are padded.
dict for {column pin} $trunk_slice_pins {
    set wanted {}
    set pins [dict get $tap_pins $column]
    foreach corner $clock_pin_corners {
        set registers [mean_arrival $pins $corner]
        set arrival   [clock_arrival [sta::find_pin [$pin getName]] $corner]
        dict set wanted $corner [expr {$registers - $arrival - [dict get $slice_mean $corner]}]
    }
    if {[tcl::mathfunc::max {*}[dict values $wanted]] < $clock_tolerance} { continue }
    lassign [best_chain [dict get $trunk_taps $column] [list $pin] $wanted clock_pin_$column] insts delays
    lappend balance_insts {*}$insts
    puts "cts: slice $column pin behind [llength $insts] cells, [dict map {corner delay} $delays {format %.1f $delay}] ps for [dict map {corner delay} $wanted {format %.1f $delay}]"
}
global_route -end_incremental

detailed_placement
foreach inst $balance_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}

# ============================================================================
# Census of the tree
# ============================================================================
# The port delays follow the tree, so the constraints are read again now
# that it stands.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set census_columns [dict map {tap pins} $tap_pins { lmap pin $pins { sta::find_pin [$pin getName] } }]
source [file join [file dirname [info script]] clock_census.tcl]
clock_census $build_dir/cts_census_tree.rpt
write_db $build_dir/cts_tree.odb

# ============================================================================
# Port hold
# ============================================================================
# Inputs keep a delay cell as their port buffer unless the tree leaves their
# path short of setup, as it does into the clock gates' enables, which the
# tree clocks about 120 ps before their registers. Those get a plain buffer.
set port_cells {}
foreach inst [$block getInsts] {
    if {[string match port_buffer_* [$inst getName]] && [[$inst getMaster] getName] eq $port_input_buffer} {
        lappend port_cells $inst
    }
}
set plain 0
foreach inst $port_cells {
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack ne "" && $slack < $cts_setup_margin} {
        unset_dont_touch [get_cells [$inst getName]]
        $inst swapMaster [$db findMaster $port_buffer]
        set_dont_touch [get_cells [$inst getName]]
        incr plain
    }
}
puts "cts: $plain input ports back to a plain buffer for setup"

# An input that still misses hold gets one more delay cell behind its port
# buffer, shared by all its loads and sized to its miss. Left to hold
# repair, the memory inputs took two cells a bit and ended 20 to 40 ps past
# the margin at FF.
estimate_parasitics -placement
set misses {}
set miss_ends {}
foreach corner $clock_corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $port_hold_margin] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} { continue }
        set name [get_full_name $start]
        set need [expr {$port_hold_margin - [get_property $path slack]}]
        if {![dict exists $misses $name $corner] || $need > [dict get $misses $name $corner]} {
            dict set misses $name $corner $need
            dict set miss_ends $name [get_property $path endpoint]
        }
    }
}

# Each delay cell's delay at every corner, timed once behind the buffer of
# one input that misses
set sample ""
dict for {name needs} $misses {
    set inst [$block findInst [port_cell_name port_buffer $name]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $port_input_buffer} {
        set sample $inst
        set probe [dict get $miss_ends $name]
        break
    }
}
set cell_delay {}
set padded 0
if {$sample ne ""} {
    set sample_out [[$sample findITerm Y] getNet]
    set sample_loads {}
    foreach iterm [$sample_out getITerms] {
        if {![$iterm isOutputSignal]} { lappend sample_loads $iterm }
    }
    foreach master $hold_cells {
        set before {}
        foreach corner $clock_corners {
            dict set before $corner [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -to $probe] 0] slack]
        }
        set insts [insert_chain $sample_out $sample_loads $master 1 port_delay_sample SIGNAL]
        estimate_parasitics -placement
        foreach corner $clock_corners {
            set after [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -to $probe] 0] slack]
            dict set cell_delay $master $corner [expr {$after - [dict get $before $corner]}]
        }
        remove_chain $sample_out $sample_loads $insts
        puts "cts: $master adds [dict map {corner delay} [dict get $cell_delay $master] {format %.1f $delay}] ps"
    }
    estimate_parasitics -placement
}

dict for {name needs} $misses {
    set buffer [$block findInst [port_cell_name port_buffer $name]]
    if {$buffer eq "NULL" || ![dict size $cell_delay]} { continue }
    set setup [get_property [get_pins [port_cell_name port_buffer $name]/Y] slack_max]
    set choice ""
    foreach master $hold_cells {
        set enough 1
        dict for {corner need} $needs {
            if {[dict get $cell_delay $master $corner] < $need} { set enough 0 }
        }
        set late [tcl::mathfunc::max {*}[dict values [dict get $cell_delay $master]]]
        if {$setup ne "" && $setup - $late < $cts_setup_margin} { break }
        set choice $master
        if {$enough} { break }
    }
    if {$choice eq ""} { continue }
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set insts [insert_chain $output $loads $choice 1 [port_cell_name port_delay $name] SIGNAL]
    join_load_group $insts [lindex $loads 0]
    incr padded
}
puts "cts: $padded input ports padded for hold behind their buffers"
detailed_placement

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_clock_nets
repair_design -slew_margin $cts_slew_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
clock_census $build_dir/cts_census_repair.rpt

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 3  > $build_dir/cts_timing.rpt
report_worst_slack -min -digits 3 >> $build_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count $report_endpoints -format end  > $build_dir/cts_endpoints.rpt
report_checks -path_delay min -group_path_count $report_endpoints -format end >> $build_dir/cts_endpoints.rpt
report_checks -path_delay max -sort_by_slack -group_path_count $report_paths \
    -format full_clock_expanded -fields {fanout cap} > $build_dir/cts_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count $report_paths \
    -format full_clock_expanded -fields {fanout cap} > $build_dir/cts_hold_paths.rpt
report_clock_skew > $build_dir/cts_skew.rpt

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
