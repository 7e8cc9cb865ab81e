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
# The outline follows from the synthesized area at the target utilization.
# Its height and width are solved so that eight slices in a row, with the
# top's strips, channels and keep-out column around them, make a die of the
# given aspect ratio. The strip sizes are those of the top.
set target_util     0.62
set util_tolerance  0.05
set die_aspect      3.0
set row_slices      8
set row_west        25.0
set row_channel     6.0
set row_south       12.0
set row_north       13.0
set keepout_share   0.25
# Outline grid in um, the top's slice grid (whole sites and rows)
set outline_grid_x  0.432
set outline_grid_y  2.160
set core_margin     0.540

# Bank columns, against the west and east core edges. The height left over
# by the stack of four is shared out south and north, with the larger part
# south for ingest, mapper, queue and scheduler.
set bank_master     fakeregfile_128x64
set bank_gap        1.0
set bank_halo       1.0
set bank_south_room 0.6
# Depth of the bank's pins from its edge, and the period over which the M3
# and M5 tracks repeat (lcm of 0.036 and 0.048)
set bank_pin_depth    0.024
set bank_track_period 0.144

# Pins by edge. West pins stay below the west bank column, where M4 is free.
set pin_layer_ns    {M3 M5}
set pin_layer_we    {M4}
set pin_west_low    2.0
set pin_bank_gap    2.0
set pin_corner_gap  1.0
# Pins two tracks apart on M5 got vias whose M4 pads touched at the edge.
set pin_min_tracks  4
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
set scan_chains         12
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
# Repair aims past zero because routing and the clock tree take slack later,
# and on these deep mapper paths a larger aim left more failing.
set setup_margin        40.0
set report_paths        10

# ============================================================================
# Clock tree
# ============================================================================
# LVT buffers only, as for the flops and clock gates. Skew is bounded for the
# port registers, which must stay within 30 ps of the mean arrival.
set bank_clock_pins     {rclk wclk}
set cts_root_buffer     BUFx12_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew        25.0
set cts_max_slew        45.0
set cts_setup_margin    20.0
# Hold is aimed past zero because the slice's hold inside the top, timed
# flat, came out some picoseconds worse than alone.
set hold_margin         8.0

# ============================================================================
# Routing
# ============================================================================
set route_threads       8
set clock_route_bottom  M4
set route_adjustment    0.25
set route_seed          1
