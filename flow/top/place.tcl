# ============================================================================
# place.tcl: top placement, scan stitching and repair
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
# Register slices stay in the strip under or over their slice. The placer
# closes a region to every other cell, so the west strip and the channels
# get none: they hold the control units, the selection link stages and the
# repair and clock buffers, which follow their pins.
proc place_in_region {name box pattern} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend members $inst }
    }
    if {[llength $members] == 0} {
        puts "WARNING region $name: no instance matches $pattern"
        return
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts "region $name: [llength $members] cells"
}

set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} { continue }
    regexp {u_slice_(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    dict set slice_boxes $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

dict for {index box} $slice_boxes {
    lassign $box x0 y0 x1 y1
    place_in_region mem_strip_$index [list $x0 0 $x1 [expr {$y0 - $slice_halo}]] \
        "^u_mem_slice_${index}\[./\]"
    place_in_region res_strip_$index [list $x0 [expr {$y1 + $slice_halo}] $x1 $die_height] \
        "^u_res_slice_${index}\[./\]"
}

# ============================================================================
# First placement
# ============================================================================
global_placement -density $place_density -skip_io

# ============================================================================
# Scan stitching
# ============================================================================
# A flop's clock is traced back through buffers, inverters and clock gates
# to its port. Flops on the core clock are split by x into one group per
# chain, so chain j runs where slice j/2 sits, and each group passes
# through four of that slice's own chains halfway.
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

set scan_masters [dict values $kit_scan_twins]
set core_flops {}
set other_flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} { continue }
    set location [$inst getLocation]
    set entry [list $inst [lindex $location 0] [lindex $location 1]]
    if {[clock_source [$inst findITerm CLK]] eq "clk"} {
        lappend core_flops $entry
    } else {
        lappend other_flops $entry
    }
}

set core_flops [lsort -integer -index 1 $core_flops]
set group_size [expr {int(ceil([llength $core_flops] / double($scan_chains)))}]
set bin [ord::microns_to_dbu 5.0]
set slice_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {u_slice_(\d+)$} [$inst getName] -> index
        dict set slice_insts $index $inst
    }
}

set report [open $build_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set group [lrange $core_flops [expr {$chain * $group_size}] [expr {($chain + 1) * $group_size - 1}]]
    if {$chain == $scan_chains - 1} { set group [concat $group $other_flops] }

    # Serpentine order in 5 um columns
    set keyed {}
    foreach entry $group {
        lassign $entry inst x y
        set column [expr {$x / $bin}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    set half [expr {[llength $ordered] / 2}]

    set current [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set step 0
    set slice [dict get $slice_insts [expr {$chain / 2}]]
    set first_slice_chain [expr {4 * ($chain % 2)}]
    foreach element [concat [lrange $ordered 0 [expr {$half - 1}]] SLICE [lrange $ordered $half end]] {
        if {$element eq "SLICE"} {
            for {set k $first_slice_chain} {$k < $first_slice_chain + 4} {incr k} {
                set input [$slice findITerm "$scan_in_port\[$k\]"]
                set output [$slice findITerm "$scan_out_port\[$k\]"]
                if {[$input getNet] ne "NULL"} { $input disconnect }
                $input connect $current
                if {[$output getNet] ne "NULL"} { $output disconnect }
                set current [scan_net "scan_chain_${chain}_slice_$k"]
                $output connect $current
            }
            continue
        }
        set inst [lindex $element 0]
        [$inst findITerm SI] connect $current
        set current [[$inst findITerm QN] getNet]
        if {$current eq "NULL"} {
            set current [scan_net "scan_chain_${chain}_$step"]
            [$inst findITerm QN] connect $current
        }
        incr step
    }

    # The chain's last net drives the scan output alone.
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} { $iterm disconnect }
        }
        $out_port disconnect
    }
    if {[llength [$current getBTerms]] > 0 || [llength [$current getITerms]] > 1} {
        set buffer [odb::dbInst_create $block [$db findMaster $kit_hold_buffer] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $current
        set current [scan_net "scan_chain_${chain}_out"]
        [$buffer findITerm Y] connect $current
    }
    $out_port connect $current
    puts $report [format "chain %2d  flops %5d  slice %d chains %d-%d" \
        $chain [llength $ordered] [expr {$chain / 2}] $first_slice_chain [expr {$first_slice_chain + 3}]]
}
close $report

# ============================================================================
# Timing-driven placement and repair
# ============================================================================
global_placement -density $place_density -skip_io -timing_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
report_checks -path_delay max -sort_by_slack -group_path_count $report_paths -format full_clock_expanded \
    > $build_dir/place_paths.rpt
report_worst_slack -max  > $build_dir/place_timing.rpt
report_tns               >> $build_dir/place_timing.rpt
report_design_area       >> $build_dir/place_timing.rpt

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def
