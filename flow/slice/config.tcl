# ============================================================================
# config.tcl: slice layout settings by stage
# ============================================================================

source [file join [file dirname [info script]] .. kit.tcl]

set design          sge_slice
set threads         4
set build_dir       $::env(BUILD_DIR)
set sdc_file        $::env(SLICE_SDC)

# Timing views for the stages that time the design
proc read_views {corner} {
    foreach file [kit_liberty $corner] { read_liberty $file }
}

# ============================================================================
# Floorplan
# ============================================================================
# Outline in um, a whole number of sites wide and rows high.
set die_width       66.096
set die_height      190.08
set core_margin     0.540
set target_util     0.62
set util_tolerance  0.05

# Bank columns, against the west and east core edges. The stack of four is
# lifted off the south edge so that the mapper, queue and scheduler sit
# under the west column beside the selection pins.
set bank_master     fakeregfile_128x64
set bank_gap        1.0
set bank_halo       1.0
set bank_bottom     31.0

# Pins by edge. West pins stay below the west bank column, where M4 is free.
set pin_layer_ns    {M3 M5}
set pin_layer_we    {M4}
set pin_west_low    2.0
set pin_west_high   29.0
set pin_corner_gap  1.0
set clock_pin_layer M4

# Taps
set tap_distance    25.0

# Routing layers
set route_bottom    M2
set route_top       M5

# ============================================================================
# Power grid
# ============================================================================
set rail_width      0.018
set strap5_width    0.120
set strap5_spacing  0.120
set strap5_pitch    3.840
set strap5_offset   1.200

# ============================================================================
# Scan
# ============================================================================
set scan_chains         8
set scan_max_length     1200
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
# Flops left out of the chains, and first stages of synchronizers, which
# never end a chain.
set scan_exclude        {}
set scan_sync_first     {*u_sync*}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ============================================================================
# Placement
# ============================================================================
set place_density       0.70
set derate_late         1.05
set derate_early        0.95
set setup_margin        0.0
set report_paths        10
