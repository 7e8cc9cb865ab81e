# ============================================================================
# top_config.tcl: settings of the small floorplan check cases
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow kit.tcl]

set slice_master    sge_slice
set slice_count     2
set channel_max     12.0
set keepout_share   0.25
set route_top       M7
set target_util     0.62
set util_tolerance  0.03
set util_ceiling    0.80
set scan_chains     2
set scan_slice_chains 4
set scan_in_port    scan_in
set scan_out_port   scan_out
