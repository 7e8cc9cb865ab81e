# ============================================================================
# place.tcl: top placement by data flow, scan and repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_views SS
read_db $build_dir/pdn.odb
read_sdc $sdc_file
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
set_timing_derate -early $derate_early
set_timing_derate -late  $derate_late

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Regions
# ============================================================================
# Every region is a fence. Its cells stay inside, and no other cell may
# enter, so the control units, the link stages and the stream register
# slices each get a region of their own.
proc fence {name box} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    $region setRegionType INCLUSIVE
    odb::dbGroup_create $region $name
}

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

# West strip, less the band next to slice 0 that takes its link stage
lassign [dict get $slice_boxes 0] row_x
set band_x [expr {$row_x - $channel}]
fence west [list 0 0 $band_x $die_height]
set members {
    west {^u_(apb_regs|cdc|job_dist|core_reset_sync|apb_reset_sync)[./]}
    west {^u_link_pipe_\d+[./]u_port_stage[./]}
}

# Each link stage takes a band on the east side of the channel west of its
# slice, level with the slice's selection pins. The west side of the
# channel is left to repeaters and clock buffers.
set pin_low  1e9
set pin_high -1e9
foreach mterm [[$db findMaster $slice_master] getMTerms] {
    if {![string match sel_* [$mterm getName]]} { continue }
    lassign [microns [$mterm getBBox]] - y0 - y1
    set pin_low  [expr {min($pin_low, $y0)}]
    set pin_high [expr {max($pin_high, $y1)}]
}

dict for {index box} $slice_boxes {
    lassign $box x0 y0 x1 y1
    set low  [expr {max($y0, $y0 + $pin_low - $link_reach)}]
    set high [expr {min($y1, $y0 + $pin_high + $link_reach)}]
    fence link_$index [list [expr {$x0 - $slice_halo - $link_width}] $low [expr {$x0 - $slice_halo}] $high]
    fence mem_$index  [list $x0 0 $x1 [expr {$y0 - $slice_halo}]]
    fence res_$index  [list $x0 [expr {$y1 + $slice_halo}] $x1 $die_height]
    lappend members link_$index "^u_link_pipe_${index}\[./\]u_slice_stage\[./\]"
    lappend members mem_$index  "^u_mem_slice_${index}\[./\]"
    lappend members res_$index  "^u_res_slice_${index}\[./\]"
}

foreach inst [$block getInsts] {
    foreach {name pattern} $members {
        if {[regexp $pattern [$inst getName]]} {
            [$block findGroup $name] addInst $inst
            break
        }
    }
}

# Cells that synthesis left outside the units (the stream selects, mostly)
# join the region that all their neighbours share. Wide nets such as
# clocks, resets and enables are not counted as neighbours.
proc adopt_cells {max_fanout} {
    set block [ord::get_db_block]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            set neighbours [$net getITerms]
            if {[llength $neighbours] > $max_fanout} { continue }
            foreach other $neighbours {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} { dict incr votes [$group getName] }
            }
        }
        if {[dict size $votes] == 1} {
            [$block findGroup [dict keys $votes]] addInst $inst
            incr adopted
        }
    }
    return $adopted
}

foreach pass {1 2 3} {
    puts "regions: pass $pass adopted [adopt_cells $adopt_fanout] cells"
}

# A cell that repair puts inside a region joins it when one of its
# neighbours is a member and none belongs elsewhere, since the legalizer
# would otherwise push it out. Repeaters of the links that pass through a
# channel have no member as neighbour and move to the free rows beside it.
proc adopt_placed {max_fanout} {
    set block [ord::get_db_block]
    set boxes {}
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            lappend boxes [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set total 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set adopted 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
            lassign [$inst getLocation] x y
            set inside ""
            foreach entry $boxes {
                lassign $entry name x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside $name }
            }
            if {$inside eq ""} { continue }
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
                if {[llength [$net getITerms]] > $max_fanout} { continue }
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL"} { dict incr votes [$group getName] }
                }
            }
            if {[dict size $votes] == 1 && [dict exists $votes $inside]} {
                [$block findGroup $inside] addInst $inst
                incr adopted
            }
        }
        incr total $adopted
        if {$adopted == 0} { break }
    }
    return $total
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
    # own when it has other loads.
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {[$out_port getNet] ne "NULL"} { $out_port disconnect }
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
puts "regions: after stitching adopted [adopt_placed $adopt_fanout] cells"

# ============================================================================
# Timing-driven placement and repair
# ============================================================================
global_placement -density $place_density -skip_io -timing_driven -incremental
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_tie_fanout -separation 1.0 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]
puts "regions: after design repair adopted [adopt_placed $adopt_fanout] cells"
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
puts "regions: after timing repair adopted [adopt_placed $adopt_fanout] cells"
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

# Cell area over region area, by region
set report [open $build_dir/place_regions.rpt w]
puts $report [format "%-10s %7s %10s %10s %6s" region cells "cell um2" "area um2" util]
foreach group [$block getGroups] {
    set region [$group getRegion]
    set area 0.0
    foreach box [$region getBoundaries] {
        lassign [microns $box] x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set used 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts $report [format "%-10s %7d %10.1f %10.1f %5.1f%%" [$group getName] [llength [$group getInsts]] \
        $used $area [expr {100.0 * $used / $area}]]
}
close $report

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
