# ============================================================================
# place.tcl: top placement by data flow, scan and repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_views SS
read_db $build_dir/pdn.odb
apply_tool_settings
read_sdc $sdc_file
set_dont_use $kit_dont_use
set_timing_derate -early $derate_early
set_timing_derate -late  $derate_late

# ============================================================================
# Wire estimates
# ============================================================================
# Signal wires are estimated on M6 (along the row) and M7 (across it). The
# slices block M1 to M5, so every net that leaves a strip or a channel, the
# links, job, reset and register access hops among them, can only cross on
# those layers. Their capacitance per um is within 15% of the lower layers'
# and their resistance a quarter to two thirds, so the short nets inside a
# fence change by a few fF, while the long nets are not charged the
# resistance of M2 to M5.
source $kit_dir/setRC.tcl
set_wire_rc -signal -layers {M6 M7}

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Regions
# ============================================================================
# The fences and their members come from the floorplan. The first slice's
# channel bounds the west strip.
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} { continue }
    regexp {u_slice_(\d+)$} [$inst getName] -> index
    dict set slice_boxes $index [microns [$inst getBBox]]
}
lassign [dict get $slice_boxes 0] row_x
set band_x [expr {$row_x - $channel}]

set members {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
}

# Repair puts each new buffer into the fence of the cell that it is driven
# from, wherever it stands. A repeater that repair placed outside that fence
# is taken out of it again, because the legalizer would otherwise drag it
# back and bunch the repeaters of a long net at its driver.
proc release_new {members} {
    set released 0
    foreach group [[ord::get_db_block] getGroups] {
        set boxes [[$group getRegion] getBoundaries]
        foreach inst [$group getInsts] {
            if {[dict exists $members [$inst getName]]} { continue }
            lassign [$inst getLocation] x y
            set inside 0
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1 }
            }
            if {!$inside} {
                $group removeInst $inst
                incr released
            }
        }
    }
    return $released
}

# ============================================================================
# First placement
# ============================================================================
global_placement -density $place_density -skip_io

# ============================================================================
# Scan stitching
# ============================================================================
# A flop's clock is traced back through buffers, inverters and clock gates
# to its port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc scan_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Serpentine order in columns of bin um, by location
proc serpentine {entries bin} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set column [expr {$x / $bin}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
}

proc new_cell {master name near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

set scan_masters [dict values $kit_scan_twins]
set core_flops {}
set apb_flops  {}
set stray      {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} { continue }
    set entry [list $inst {*}[$inst getLocation]]
    switch -- [clock_source [$inst findITerm CLK]] {
        clk      { lappend core_flops $entry }
        apb_pclk { lappend apb_flops $entry }
        default  { lappend stray [$inst getName] }
    }
}
if {[llength $stray] > 0} {
    error "scan: [llength $stray] flops on neither clock, first [lindex $stray 0]"
}

set slice_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {u_slice_(\d+)$} [$inst getName] -> index
        dict set slice_insts $index $inst
    }
}

# Every chain starts and ends on a flop in the west strip next to its
# ports, because a scan port has only half the core cycle in functional
# mode, and the hop to the chain's column is flop to flop.
proc nearest {entries bterm} {
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set best_distance 0
    set position 0
    foreach entry $entries {
        lassign $entry inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    return $best
}

# A net that nothing reads goes with the buffers and ties that drive it
proc remove_unread {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} return
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match TIE* $master]} return
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set west_limit [ord::microns_to_dbu $band_x]
set west_flops {}
set column_flops {}
foreach entry $core_flops {
    if {[lindex $entry 1] < $west_limit} { lappend west_flops $entry } else { lappend column_flops $entry }
}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach {port ends} [list $scan_in_port heads $scan_out_port tails] {
        set position [nearest $west_flops [$block findBTerm "$port\[$chain\]"]]
        lappend $ends [lindex $west_flops $position 0]
        set west_flops [lreplace $west_flops $position $position]
    }
}

# The other core flops are split by x into equal shares, with the ends and
# the APB segment counted in their chain's share, so chain j runs where
# slice j/2 sits.
set core_flops [lsort -integer -index 1 [concat $west_flops $column_flops]]
set total      [expr {[llength $core_flops] + [llength $apb_flops] + 2 * $scan_chains}]
set share      [expr {int(ceil($total / double($scan_chains)))}]
set bin        [ord::microns_to_dbu $scan_bin]
set apb_clock  [[$block findBTerm apb_pclk] getNet]
set first      0

set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %6s %6s %6s %-6s %s" chain apb latch core slice "slice chains"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [expr {$share - 2 - ($chain == $scan_apb_chain ? [llength $apb_flops] : 0)}]
    set group [lrange $core_flops $first [expr {$first + $count - 1}]]
    incr first $count
    set ordered [serpentine $group $bin]
    set half [expr {[llength $ordered] / 2}]
    set per_chain [expr {$scan_slice_chains * [dict size $slice_insts] / $scan_chains}]
    set slice [dict get $slice_insts [expr {$chain * $per_chain / $scan_slice_chains}]]
    set slice_first [expr {($chain * $per_chain) % $scan_slice_chains}]

    set elements {}
    set latches 0
    if {$chain == $scan_apb_chain && [llength $apb_flops] > 0} {
        set elements [lmap entry [serpentine $apb_flops $bin] {lindex $entry 0}]
        lappend elements LATCH
        set latches 1
    }
    lappend elements [lindex $heads $chain]
    lappend elements {*}[lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
    lappend elements SLICE
    lappend elements {*}[lmap entry [lrange $ordered $half end] {lindex $entry 0}]
    lappend elements [lindex $tails $chain]

    set current [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set step 0
    set previous ""
    foreach element $elements {
        switch -- $element {
            LATCH {
                # The APB segment hands over through a latch that is open
                # while apb_pclk is low, so the first core flop sees its
                # data a half cycle late and shift hold is met across the
                # two clock trees.
                set latch [new_cell $scan_lockup_latch scan_lockup_$chain $previous]
                [$latch findITerm CLK] connect $apb_clock
                [$latch findITerm D] connect $current
                set current [scan_net scan_chain_${chain}_lockup]
                [$latch findITerm Q] connect $current
                set previous $latch
            }
            SLICE {
                for {set k $slice_first} {$k < $slice_first + $per_chain} {incr k} {
                    set input  [$slice findITerm "$scan_in_port\[$k\]"]
                    set output [$slice findITerm "$scan_out_port\[$k\]"]
                    if {[$input getNet] ne "NULL"} { $input disconnect }
                    $input connect $current
                    if {[$output getNet] ne "NULL"} { $output disconnect }
                    set current [scan_net scan_chain_${chain}_slice_$k]
                    $output connect $current
                }
                set previous $slice
            }
            default {
                [$element findITerm SI] connect $current
                set current [[$element findITerm QN] getNet]
                if {$current eq "NULL"} {
                    set current [scan_net scan_chain_${chain}_$step]
                    [$element findITerm QN] connect $current
                }
                set previous $element
                incr step
            }
        }
    }

    # The chain's last net drives the scan output through a buffer of its
    # own when it has other loads. The port's old net keeps the port's name
    # and its tie and buffer from synthesis, which would drive the port a
    # second time in the written netlist, so all three go.
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_unread $old_net
    }
    if {[llength [$current getBTerms]] > 0 || [llength [$current getITerms]] > 1} {
        set buffer [new_cell $kit_hold_buffer scan_out_buffer_$chain $previous]
        [$buffer findITerm A] connect $current
        set current [scan_net scan_chain_${chain}_out]
        [$buffer findITerm Y] connect $current
    }
    $out_port connect $current

    set apb_count [expr {$latches ? [llength $apb_flops] : 0}]
    puts $report [format "%-6d %6d %6d %6d %-6d %d-%d" $chain $apb_count $latches \
        [expr {[llength $ordered] + 2}] [expr {$chain * $per_chain / $scan_slice_chains}] $slice_first [expr {$slice_first + $per_chain - 1}]]
}
close $report

# Tie cells that held the scan ends, now without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} { continue }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches meets a buffer of its own next to its pin. The
# clock ports are left out: the H-tree's root stands at clk, and apb_pclk
# gets the root of its own tree. Outputs get plain buffers. Inputs get a
# delay cell, because at 5% derates every input needs 50 to 70 ps before
# its register to meet hold, which took four hold buffers a bit otherwise.
# scan_en gets a strong buffer instead, since it drives the scan enable
# tree.
buffer_ports -outputs -buffer_cell $port_buffer

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc is_buffer {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [llength [get_lib_cells -quiet [$master getName]]] &&
          [get_property [get_lib_cells [$master getName]] is_buffer]}
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} { continue }
    set others {}
    foreach iterm [$net getITerms] { lappend others $iterm }
    if {[llength $others] == 1 && [is_buffer [[lindex $others 0] getInst]]} {
        lappend port_buffers [list $bterm [[lindex $others 0] getInst]]
        continue
    }
    if {![llength $others]} { continue }
    if {[$bterm getIoType] ne "INPUT"} {
        set master $port_buffer
    } elseif {[$bterm getName] eq $scan_enable_port} {
        set master $port_tree_buffer
    } else {
        set master $port_input_buffer
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] [port_cell_name port_buffer [$bterm getName]]]
    $buffer setLocation {*}[pin_location $bterm]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block [port_cell_name port_buffer [$bterm getName]]_out]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        $bterm disconnect
        $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    lappend port_buffers [list $bterm $buffer]
}

# Each port buffer joins the fence of the logic on its inner side, which
# the strips fill up to the die's edge.
proc inner_group {buffer} {
    set groups {}
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $buffer} { continue }
            set group [[$other getInst] getGroup]
            dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] 1
        }
    }
    set name [lindex [dict keys $groups] 0]
    expr {[dict size $groups] == 1 && $name ne "" ? $name : ""}
}

# Repairs keep the port buffers as they are, the delay cells above all.
set unbuffered 0
foreach entry $port_buffers {
    lassign $entry bterm buffer
    set name [inner_group $buffer]
    if {$name ne "" && [$buffer getGroup] eq "NULL"} { [$block findGroup $name] addInst $buffer }
    set_dont_touch [get_cells [$buffer getName]]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] && ([llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]])} {
        incr unbuffered
    }
}
puts "ports: [llength $port_buffers] buffered, $unbuffered that reach logic without a buffer"

# ============================================================================
# Timing-driven placement and repair
# ============================================================================
global_placement -density $place_density -skip_io -timing_driven -incremental

# Placement pulls the port buffers towards their logic. They go back to
# their pins, held inside their fences, and are legalized there.
proc clamp {value low high} { expr {min(max($value, $low), $high)} }
foreach entry $port_buffers {
    lassign $entry bterm buffer
    lassign [pin_location $bterm] x y
    set group [$buffer getGroup]
    if {$group ne "NULL"} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set x [clamp $x [$box xMin] [expr {[$box xMax] - [[$buffer getMaster] getWidth]}]]
        set y [clamp $y [$box yMin] [expr {[$box yMax] - [[$buffer getMaster] getHeight]}]]
    }
    $buffer setLocation $x $y
}

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]
puts "regions: [release_new $members] cells from design repair released"
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
puts "regions: [release_new $members] cells from timing repair released"
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count $report_paths \
    -format full_clock_expanded -fields {fanout cap} > $build_dir/place_paths.rpt
report_checks -path_delay max -group_path_count $report_endpoints -format end \
    > $build_dir/place_endpoints.rpt
report_worst_slack -max  > $build_dir/place_timing.rpt
report_tns               >> $build_dir/place_timing.rpt
report_design_area       >> $build_dir/place_timing.rpt

# Cell area over row area, by fence and by strip
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set report [open $build_dir/place_regions.rpt w]
puts $report [format "%-12s %7s %10s %10s %6s" region cells "cell um2" "row um2" util]
foreach group [$block getGroups] {
    set area 0.0
    foreach box [[$group getRegion] getBoundaries] {
        lassign [microns $box] x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set used 0.0
    foreach inst [$group getInsts] {
        set used [expr {$used + [cell_area $inst]}]
    }
    puts $report [format "%-12s %7d %10.1f %10.1f %5.1f%%" [$group getName] [llength [$group getInsts]] \
        $used $area [expr {100.0 * $used / $area}]]
}

lassign [dict get $slice_boxes 0] row_x row_y - row_top
lassign [dict get $slice_boxes [expr {[dict size $slice_boxes] - 1}]] - - row_end
set strips [list \
    south_strip [list $row_x 0 $row_end [expr {$row_y - $slice_halo}]] \
    north_strip [list $row_x [expr {$row_top + $slice_halo}] $row_end $die_height]]
foreach {name box} $strips {
    lassign $box x0 y0 x1 y1
    set count 0
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_WELLTAP}} { continue }
        lassign [$inst getLocation] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} { continue }
        incr count
        set used [expr {$used + [cell_area $inst]}]
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts $report [format "%-12s %7d %10.1f %10.1f %5.1f%%" $name $count $used $area [expr {100.0 * $used / $area}]]
}
set top_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { incr top_cells }
}
puts $report [format "%-12s %7d" top_cells $top_cells]
close $report

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
