# ============================================================================
# cts.tcl: slice clock tree and timing repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/3_place.odb

# Setup is repaired at SS and hold at both SS and FF, so both corners are
# loaded here. The views are written one corner at a time later.
define_corners SS FF
foreach corner {SS FF} {
    foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
}
read_sdc $sdc_file

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $kit_dont_use

set block [ord::get_db_block]

# ============================================================================
# Bank clock pins off the tree
# ============================================================================
# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the clock net for
# the build and hung on the register tree after it.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    foreach pin_name $bank_clock_pins {
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        if {$net eq "NULL"} { error "cts: [$inst getName]/$pin_name has no clock net" }
        lappend bank_pins [list $pin [$net getName]]
        $pin disconnect
    }
}
puts "cts: [llength $bank_pins] bank clock pins taken off the tree"

# ============================================================================
# Clock tree
# ============================================================================
clock_tree_synthesis \
    -root_buf                 $cts_root_buffer \
    -buf_list                 $cts_buffers \
    -max_skew                 $cts_max_skew \
    -max_slew                 $cts_max_slew \
    -sink_clustering_size     $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance

# ============================================================================
# Banks on the register tree
# ============================================================================
# Each bank clock pin joins the leaf net whose flops lie nearest to it, so
# the bank is clocked with the registers around it.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict update leaves [[$clock_pin getNet] getName] entry {
        if {![info exists entry]} { set entry {0 0 0} }
        lassign $entry count sum_x sum_y
        set entry [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
}
if {![dict size $leaves]} { error "cts: no leaf nets of the register tree found" }

set dbu [$block getDbUnitsPerMicron]
foreach entry $bank_pins {
    lassign $entry pin original
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    dict for {name leaf} $leaves {
        lassign $leaf count sum_x sum_y
        if {$count < 4} continue
        set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $name
        }
    }
    $pin connect [$block findNet $best]
    puts [format "cts: %s/%s on %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        $best [expr {$best_distance / double($dbu)}]]
}

# ============================================================================
# Clock buffers on the strap pairs
# ============================================================================
# A clock buffer switches every cycle, so it draws the most current of any
# cell on its rail. Each one is moved along its row until its centre sits
# on the nearest M5 strap pair, where the rail has its vias, and is then
# held there (FIRM) through the later legalizations. The move is at most
# half the strap pitch.
set pair_centres {}
foreach span [concat {*}[strap_pairs]] {
    lassign $span x0 x1
    lappend pair_centres [expr {($x0 + $x1) / 2.0}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set clock_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni $cts_buffers && [[$inst getMaster] getName] ne $cts_root_buffer} continue
    lappend clock_buffers $inst
}
if {![llength $clock_buffers]} { error "cts: no clock buffers found to put on the straps" }
set moved 0
set largest 0.0
foreach inst $clock_buffers {
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set centre [ord::dbu_to_microns [expr {$x + $width / 2}]]
    set best 1e9
    foreach c $pair_centres {
        if {abs($c - $centre) < abs($best - $centre)} { set best $c }
    }
    set new_x [expr {[ord::microns_to_dbu $best] - $width / 2 - [$core xMin]}]
    set new_x [expr {[$core xMin] + $site_width * round(double($new_x) / $site_width)}]
    set new_x [expr {max([$core xMin], min($new_x, [$core xMax] - $width))}]
    set largest [expr {max($largest, abs([ord::dbu_to_microns [expr {$new_x - $x}]]))}]
    $inst setLocation $new_x $y
    incr moved
}
detailed_placement
set off 0
foreach inst $clock_buffers {
    lassign [$inst getLocation] x y
    set centre [ord::dbu_to_microns [expr {$x + [[$inst getMaster] getWidth] / 2}]]
    set best 1e9
    foreach c $pair_centres { set best [expr {min($best, abs($c - $centre))}] }
    if {$best > 0.25} { incr off }
    $inst setPlacementStatus FIRM
}
puts [format "cts: %d clock buffers put on strap pairs (largest move %.2f um), %d left off a pair by legalization" \
    $moved $largest $off]

# ============================================================================
# Repair
# ============================================================================
# The port delays follow the tree, so the constraints are read again now
# that it stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

report_design_area
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 3 > $report_dir/4_cts_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/4_cts_timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $report_dir/4_cts_ends.rpt
report_checks -path_delay min -group_path_count $report_paths -format end >> $report_dir/4_cts_ends.rpt
report_checks -path_delay max -group_path_count $report_paths -fields {fanout cap slew} -digits 1 \
    > $report_dir/4_cts_paths.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt

write_db      $build_dir/4_cts.odb
write_def     $build_dir/4_cts.def
