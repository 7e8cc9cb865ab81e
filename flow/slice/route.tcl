# ============================================================================
# route.tcl: slice global and detailed routing, fill and extraction
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $route_threads

read_db $build_dir/4_cts.odb

define_corners SS FF
foreach corner {SS FF} {
    foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================
set_routing_layers -signal $route_bottom-$route_top -clock $clock_route_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment

global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold  -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/5_global_route_timing.rpt
report_worst_slack -min -digits 1 >> $report_dir/5_global_route_timing.rpt
report_tns -digits 1 >> $report_dir/5_global_route_timing.rpt

# ============================================================================
# Fill and detailed route
# ============================================================================
# Filler and decap go in ahead of the router, so no cell is added next to a
# finished wire.
# Gaps next to SLVT cells take the SLVT fillers, whose implant matches.
set fill_cells [concat $kit_fill_cells [lmap cell $kit_fill_cells { regsub {_L$} $cell {_SL} }]]
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc           $report_dir/5_route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer    $route_top \
    -verbose              1

# ============================================================================
# Results
# ============================================================================
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 3 > $report_dir/6_final_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/6_final_timing.rpt
report_tns -digits 3 >> $report_dir/6_final_timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $report_dir/6_final_ends.rpt
report_checks -path_delay min -group_path_count $report_paths -format end >> $report_dir/6_final_ends.rpt
report_checks -path_delay max -group_path_count $report_paths -fields {fanout cap slew} -digits 1 \
    > $report_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -fields {fanout cap slew} -digits 1 \
    > $report_dir/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_checks.rpt
report_clock_skew > $report_dir/6_final_skew.rpt
