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

# Grid V1 keep-outs
set block    [ord::get_db_block]
set v1_layer [[[ord::get_db] getTech] findLayer V1]
set keepout  [ord::microns_to_dbu $grid_v1_keepout]
set route_keepouts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set cuts [lmap shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "V1"} continue
                list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }]
            if {![llength $cuts]} continue
            set x0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
            set y0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
            set x1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
            set y1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
            lappend route_keepouts [odb::dbObstruction_create $block $v1_layer \
                [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
        }
    }
}
puts "route: [llength $route_keepouts] V1 keep-outs around the grid's via arrays"

# Bank pin edge keep-outs
# Nets shared by the stacked banks ran on the M5 track just inside the west
# banks' pin edge and dropped to their pins there, which put the via's M4
# pad within spacing of the bank's M4 obstruction. An M5 strip over the
# bank, short of the edge, leaves no room for such a via, while vias on the
# first track outside the edge keep their M5 pads clear of it.
set m5_layer [[[ord::get_db] getTech] findLayer M5]
set near     [ord::microns_to_dbu [lindex $bank_pin_strip 0]]
set far      [ord::microns_to_dbu [lindex $bank_pin_strip 1]]
lassign [bank_column_edges] west_edge east_edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] <= $west_edge} {
        set x0 [expr {[$box xMax] - $far}]
        set x1 [expr {[$box xMax] - $near}]
    } else {
        set x0 [expr {[$box xMin] + $near}]
        set x1 [expr {[$box xMin] + $far}]
    }
    lappend route_keepouts [odb::dbObstruction_create $block $m5_layer $x0 [$box yMin] $x1 [$box yMax]]
}

detailed_route \
    -output_drc           $report_dir/5_route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer    $route_top \
    -verbose              1

# The keep-outs served the router alone and leave no trace in the results.
foreach obstruction $route_keepouts { odb::dbObstruction_destroy $obstruction }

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
