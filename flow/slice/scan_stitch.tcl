# ============================================================================
# scan_stitch.tcl: scan chains stitched by flop location
# ============================================================================

# Sourced by place.tcl after global placement, with config.tcl loaded.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Order
# ============================================================================
# Flops are split by height into equal chains. Inside a chain they are taken
# in lanes a few rows high, west to east and back, so that each link is short.
set lane_height [expr {8 * $kit_row_height * $dbu}]

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    if {[matches_any [$inst getName] $scan_exclude]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count  [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_max_length} {
    error "scan_stitch: $count flops need chains of $length, over $scan_max_length"
}

set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set bottom  [lindex $members 0 2]
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set lane [expr {int(($y - $bottom) / $lane_height)}]
        set key  [expr {$lane % 2 ? -$x : $x}]
        lappend keyed [list $inst $lane $key]
    }
    set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]

    # A synchronizer's first stage never ends a chain: the last flop that is
    # no such stage is moved to the end.
    if {[matches_any [[lindex $ordered end] getName] $scan_sync_first]} {
        for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
            if {![matches_any [[lindex $ordered $index] getName] $scan_sync_first]} break
        }
        if {$index < 0} { error "scan_stitch: chain $chain holds only synchronizer stages" }
        set last [lindex $ordered $index]
        set ordered [concat [lreplace $ordered $index $index] [list $last]]
    }
    lappend chains $ordered
}

# ============================================================================
# Stitch
# ============================================================================
proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set total_wire 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set ordered [lindex $chains $chain]

    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set in_net  [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $in_port connect $in_net
    }
    set previous_net $in_net
    set previous_inst ""
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous_net
        if {$previous_inst ne ""} {
            lassign [$inst getLocation] x y
            lassign [$previous_inst getLocation] px py
            set total_wire [expr {$total_wire + double(abs($x - $px) + abs($y - $py)) / $dbu}]
        }
        set previous_net  [output_net $block $inst]
        set previous_inst $inst
    }

    # The scan output port leaves its tie cell for the last flop's output.
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            set drivers [$old_net getITerms]
            if {[llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal]} {
                odb::dbInst_destroy [[lindex $drivers 0] getInst]
            }
            if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
        }
    }
    $out_port connect $previous_net

    puts [format "scan_stitch: chain %d, %d flops, %s to %s" $chain [llength $ordered] \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
puts [format "scan_stitch: %d flops in %d chains, %.0f um between flops" $count $scan_chains $total_wire]
