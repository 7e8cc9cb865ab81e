# ============================================================================
# place.tcl: placement, scan chains and timing repair at SS
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/2_3_pdn.odb
read_views SS
read_sdc $sdc_file

# ============================================================================
# Timing setup
# ============================================================================
# Wire values are the kit's correlated ones, read in place. Clock wires are
# taken as M5, which the tree will use, rather than the kit's estimate.
# Derates come with the constraints.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $kit_dont_use

# ============================================================================
# Global placement and scan chains
# ============================================================================
global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1.0 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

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
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 3 > $report_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $report_dir/3_place_ends.rpt
report_checks -path_delay max -group_path_count $report_paths -fields {fanout cap slew} -digits 1 \
    > $report_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_checks.rpt

set scan_enable_net   [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]
puts "place: $scan_enable_port drives $scan_enable_loads pins after repair"

# Unit centres
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set units [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^([a-z_]+)(\\?\[\d+\\?\])?[./]} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    dict update units $unit entry {
        if {![info exists entry]} { set entry {0 0 0} }
        lassign $entry count sum_x sum_y
        set entry [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
}
dict for {unit entry} $units {
    lassign $entry count sum_x sum_y
    puts [format "place: %-12s %6d cells, centre (%6.1f, %6.1f) um" $unit $count \
        [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
}

write_db      $build_dir/3_place.odb
write_def     $build_dir/3_place.def
write_verilog $build_dir/3_place.v
