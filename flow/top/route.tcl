# ============================================================================
# route.tcl: top global and detailed routing, fill and extraction
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $route_threads

read_db $build_dir/cts.odb
apply_tool_settings
read_corner_views {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use

source $kit_dir/setRC.tcl

# ============================================================================
# Global route
# ============================================================================
set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment

global_route -congestion_report_file $build_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1  > $build_dir/global_route_timing.rpt
report_worst_slack -min -digits 1 >> $build_dir/global_route_timing.rpt
report_tns -digits 1              >> $build_dir/global_route_timing.rpt

# ============================================================================
# Fill and detailed route
# ============================================================================
# Gaps next to SLVT cells take the SLVT fillers, whose implant matches.
set fill_cells [concat $kit_fill_cells [lmap cell $kit_fill_cells { regsub {_L$} $cell {_SL} }]]
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc           $build_dir/route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer    $route_top \
    -verbose              1

# ============================================================================
# Results
# ============================================================================
# The database and DEF are written before extraction, which drops the
# router's patches. The closing stage repairs on these wires.
write_db      $build_dir/5_route.odb
write_def     $build_dir/5_route.def
write_verilog $build_dir/5_route.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef

report_design_area
