# ============================================================================
# slice_config.tcl: settings of the small slice check cases
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow kit.tcl]

set bank_master     fakeregfile_128x64
set route_top       M5
set target_util     0.62
set util_tolerance  0.05
set scan_chains     1
set scan_max_length 1200
set scan_in_port    scan_in
set scan_out_port   scan_out
