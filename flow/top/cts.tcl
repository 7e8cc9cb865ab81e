# ============================================================================
# cts.tcl: top clock tree and timing repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/placed.odb
apply_tool_settings
read_corner_views {SS FF}
read_sdc $sdc_file
set_dont_use $kit_dont_use

source $kit_dir/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock  -layer  $clock_estimate_layer

# ============================================================================
# Clock tree
# ============================================================================
# Each slice's clock pin is a sink with the insertion delay that its view
# gives, so the tree drives it that much earlier than the top's own
# registers and the slice's interface registers share their arrival.
clock_tree_synthesis \
    -root_buf   $cts_root_buffer \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -max_slew   $cts_max_slew

# ============================================================================
# Repair
# ============================================================================
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_design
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
report_design_area
report_clock_skew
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
