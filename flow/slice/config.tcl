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
set strap5_pitch    2.880
# The pattern's offset follows from the banks' halo (pdn.tcl), with a pair
# just inside each halo's inner edge, so that no rail ends far from a strap.
# The pairs beside the halos and the core's edge stand clear of the end
# caps (0.108 um), under which the grid gets no vias.
set halo_strap_gap  0.200
# Halo edges of the bank columns and the M5 strap pairs that follow from
# them, as {left right} spans in um. The banks must be placed.
proc bank_column_edges {} {
    global bank_master
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set mid   [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
    set west -1e9
    set east  1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        set box [$inst getBBox]
        set x0  [ord::dbu_to_microns [$box xMin]]
        set x1  [ord::dbu_to_microns [$box xMax]]
        if {$x1 < $mid} { set west [expr {max($west, $x1)}] } else { set east [expr {min($east, $x0)}] }
    }
    return [list $west $east]
}

# The pattern starts at the west halo's inner edge. Single pairs are added
# at the east halo's inner edge and at the core's edges wherever the
# pattern leaves a rail end further than a micron from a pair.
proc strap_pairs {} {
    global bank_halo halo_strap_gap strap5_width strap5_spacing strap5_pitch
    set core     [[ord::get_db_block] getCoreArea]
    set core_llx [ord::dbu_to_microns [$core xMin]]
    set core_urx [ord::dbu_to_microns [$core xMax]]
    lassign [bank_column_edges] west east
    set pair  [expr {2 * $strap5_width + $strap5_spacing}]
    set first [expr {$west + $bank_halo + $halo_strap_gap}]
    set spans {}
    for {set x [expr {$first - $strap5_pitch * floor(($first - $core_llx) / $strap5_pitch)}]} \
        {$x + $pair <= $core_urx} {set x [expr {$x + $strap5_pitch}]} {
        lappend spans [list $x [expr {$x + $pair}]]
    }
    set extra {}
    foreach x [list [expr {$east - $bank_halo - $halo_strap_gap - $pair}] \
                   [expr {$core_llx + $halo_strap_gap}] \
                   [expr {$core_urx - $halo_strap_gap - $pair}]] {
        set nearest 1e9
        foreach span $spans {
            lassign $span x0 x1
            set nearest [expr {min($nearest, abs($x0 - $x))}]
        }
        if {$nearest > 1.0} { lappend extra [list $x [expr {$x + $pair}]] }
    }
    return [list $spans $extra]
}

# M2 pads over the rail vias reach this far above and below the V1 cuts
set rail_via_pad    0.007
# Each grid V1 gets a keep-out on the via layer for detailed routing. The
# router's rules do not hold V1's 30 nm corner spacing, and its pin vias
# beside the rails' via arrays broke it.
set grid_v1_keepout 0.030
# M5 keep-out over each bank, from and to this depth inside its pin edge
# (route.tcl)
set bank_pin_strip  {0.080 0.200}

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
# SLVT buffers, which the kit update allows, keep the insertion delay near
# 250 ps at SS. The top's tree is balanced to that delay, and every
# picosecond of it is paid again under the derates at the top's ports.
# Skew is bounded for the port registers, which must stay within 30 ps of
# the mean arrival.
set bank_clock_pins     {rclk wclk}
set cts_root_buffer     BUFx24_ASAP7_75t_SL
set cts_buffers         {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_max_skew        25.0
# A target of 60 ps gave 72 ps at some register clock pins once routed
# and extracted, against the sign-off's 60 ps, and 45 ps still gave 70 ps:
# the builder judges slew on wires estimated on M5, while the routed leaf
# nets run longer. The leaves set the figure, so they are kept small. On
# the same placement, routed and measured at TT on the flow's extraction,
# leaf clusters of 40, 25, 20, 16 and 14 sinks gave 70.0, 62.5, 59.6, 60.1
# and 53.2 ps (run records, closure passes).
set cts_max_slew        45.0
set cts_cluster_size    14
set cts_buffer_distance 150.0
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
