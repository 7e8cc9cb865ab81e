# ============================================================================
# config.tcl: top layout settings by stage
# ============================================================================

source [file join [file dirname [info script]] .. kit.tcl]

set design          sge_top
set threads         4
set build_dir       $::env(BUILD_DIR)
set netlist         $::env(TOP_NETLIST)
set sdc_file        $::env(TOP_SDC)
set slice_lef       $::env(SLICE_LEF)
set slice_master    sge_slice

# Slice timing views by corner. Without them the slices are timed as black
# boxes and their pins stay unconstrained.
proc read_views {corner} {
    foreach file [kit_liberty $corner] { read_liberty $file }
    set key SLICE_LIB_$corner
    if {[info exists ::env($key)] && $::env($key) ne ""} {
        read_liberty $::env($key)
    }
}

# Settings of the layout tool itself, kept outside the flow
proc apply_tool_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

# One clock tap for each slice, in the channel west of it at the height of
# its clk pin, as a dict of index and {x y} in um
proc clock_taps {} {
    global slice_master
    set block  [ord::get_db_block]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        regexp {u_slice_(\d+)$} [$inst getName] -> index
        dict set slices $index $inst
    }
    set first   [[dict get $slices 0] getBBox]
    set second  [[dict get $slices 1] getBBox]
    set channel [expr {[$second xMin] - [$first xMax]}]
    set taps {}
    foreach index [lsort -integer [dict keys $slices]] {
        set inst [dict get $slices $index]
        set pin  [[$inst findITerm clk] getBBox]
        set x [expr {[[$inst getBBox] xMin] - $channel / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict set taps $index [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return $taps
}

# The H-tree's root lies midway between the outer taps, which is the centre
# of all eight because the columns are evenly spaced.
proc clock_root_x {} {
    set xs [lmap {index tap} [clock_taps] { lindex $tap 0 }]
    return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}

# Memory streams enter under their slice and results leave over it. The
# clock port is on the south edge under the root of the H-tree, and all
# other ports are on the west edge. No pin goes to the keep-out or the east.
proc place_top_pins {} {
    global slice_master pin_corner_gap pin_layer_we pin_layer_ns pin_min_tracks keepout_share kit_row_height
    global clock_port clock_pin_layer
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set width  [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]

    # The clock pin is fixed first, so place_pins keeps it and the memory
    # pins under slice 3 take the tracks around it.
    place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list [clock_root_x] 0] \
        -force_to_die_boundary

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        regexp {u_slice_(\d+)$} [$inst getName] -> index
        set box  [$inst getBBox]
        set low  [expr {[ord::dbu_to_microns [$box xMin]] + $pin_corner_gap}]
        set high [expr {[ord::dbu_to_microns [$box xMax]] - $pin_corner_gap}]
        set_io_pin_constraint -pin_names [get_ports mem${index}_*] -region bottom:$low-$high
        set_io_pin_constraint -pin_names [get_ports res${index}_*] -region top:$low-$high
    }
    set west_ports {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name ne $clock_port && ![regexp {^(mem|res)\d+_} $name]} { lappend west_ports $port }
    }
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set keepout_x [expr {$width - ceil($keepout_share * $height / $kit_row_height) * $kit_row_height}]
    place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns \
        -corner_avoidance $pin_corner_gap \
        -min_distance $pin_min_tracks -min_distance_in_tracks \
        -exclude top:$keepout_x-$width \
        -exclude right:*
}

# Several corners in one session, for repair at SS and FF
# Name of a cell that the flow adds at a port. Bus brackets are left out:
# a written netlist reads a net named like a bus bit as a bit of a bus,
# while extraction writes it as one name, and the two then no longer
# match. The cell's output net takes the suffix _out, since a net that
# shares its driver's name lost its parasitics at sign-off.
proc port_cell_name {prefix port} {
    return ${prefix}_[string map {[ _ ] ""} $port]
}

proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
        set key SLICE_LIB_$corner
        if {![info exists ::env($key)] || $::env($key) eq ""} {
            error "read_corner_views: no slice view for $corner ($key)"
        }
        read_liberty -corner $corner $::env($key)
    }
}

# Mean clock latency of the slice's registers at one corner (ps), as the
# slice's clock report gives it. Each column is balanced against it, since
# the slice's port budgets count from that mean.
proc slice_clock_mean {corner} {
    global build_dir
    set key SLICE_CLOCK_$corner
    if {[info exists ::env($key)] && $::env($key) ne ""} {
        set path $::env($key)
    } else {
        set path [file join [file dirname $build_dir] timing clock sge_slice $corner clock.txt]
    }
    if {![file isfile $path]} {
        error "slice_clock_mean: no slice clock report for $corner ($path)"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        lassign $line level row_corner clock group pins least mean
        if {$row_corner eq $corner && $clock eq "clk" && $group eq "registers"} { return $mean }
    }
    error "slice_clock_mean: $path has no register row for clk at $corner"
}

proc read_physical {} {
    global kit_tech_lef kit_cell_lefs slice_lef
    read_lef $kit_tech_lef
    foreach file $kit_cell_lefs { read_lef $file }
    read_lef $slice_lef
}

# ============================================================================
# Floorplan
# ============================================================================
# Column sizes in um. The strips and the fences in the channels are sized
# from the cells that they hold (section Regions).
set slice_count     8
set channel         6.0
set channel_max     12.0
set east_column     54.0

# Slices sit on a grid that keeps their M4 and M5 pins on the top's tracks
# and their rows on the top's rows (lcm of site and pitch, both ways).
set slice_grid_x    0.432
set slice_grid_y    2.160
set slice_halo      0.540
# Straps stop closer to the slices than the rows do, so that the last rail
# under each slice still meets an M5 strap.
set slice_grid_halo 0.270

# Keep-out square at the north-east corner, a quarter of the die height on
# a side, with no cells and no wires on M1 to M7.
set keepout_share   0.25
set keepout_layers  {M1 M2 M3 M4 M5 M6 M7}

# Pins by edge
set pin_layer_ns    {M3 M5}
set clock_port      clk
set clock_pin_layer M5
set pin_layer_we    {M4}
set pin_corner_gap  1.0
# Pins two tracks apart on M5 got vias whose M4 pads touched, as in the slice.
set pin_min_tracks  4

# Taps
set tap_distance    25.0

# Routing layers
set route_bottom    M2
set route_top       M7
set clock_bottom    M4

# ============================================================================
# Power grid
# ============================================================================
# Rails on M1 and M2 in the strips and channels, M5 straps down to them,
# M6 and M7 stacks to the slices' M5 supply pins and M8 and M9 as the mesh
# that the bumps feed. Widths and pitches in um, pitches per supply pair.
set rail_width      0.018
set strap5_width    0.120
set strap5_spacing  0.120
set strap5_pitch    4.320
set strap5_offset   1.080
set strap6_width    0.288
set strap6_spacing  0.096
set strap6_pitch    4.320
set strap6_offset   1.080
set strap7_width    0.544
set strap7_spacing  0.128
set strap7_pitch    8.640
set strap7_offset   2.160
set strap8_width    1.600
set strap8_spacing  1.000
set strap8_pitch    10.800
set strap8_offset   2.700
set strap9_width    1.600
set strap9_spacing  1.000
set strap9_pitch    10.800
set strap9_offset   2.700

# Via cut pitches above M6, wider than the generator's own to keep the V6
# and V8 spacing rules.
set cut_pitch_67    {0.078 0.078}
set cut_pitch_89    {0.114 0.114}

# M8 and M9 have no resistance in the kit's RC table, which stops the drop
# analysis. These are the extraction rules' values in ohm per square.
set rc_m8           8.4e-3
set rc_m9           8.9e-3

# ============================================================================
# Scan
# ============================================================================
set scan_chains         16
set scan_slice_chains   12
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
# Synchronizer stages stay out of the chains.
set scan_exclude        {*stage_1* *stage_2*}
# Chains are ordered in columns of this width (um).
set scan_bin            5.0
# The APB flops head this chain, ahead of a lockup latch on apb_pclk.
set scan_apb_chain      0
set scan_lockup_latch   DLLx1_ASAP7_75t_L

# ============================================================================
# Regions
# ============================================================================
# Every fence is sized so that its cells, counted at their scan twins'
# area, fill its rows to the target. The band and the ceiling are those that
# the floorplan check holds the floorplan and the placed design to.
set target_util         0.62
set util_tolerance      0.05
set util_ceiling        0.80
# Fences whose flops drive nets out of the fence plan for those flops at the
# largest scan flop, which repair gives most of them. Repair also buffers
# those nets inside the fence, which filled the small slice stages to 83%,
# so such a fence is sized for its cells and reserve at 60% of the ceiling,
# and may start as low as the middle of the band's lower half, so that
# rounding to whole rows and sites stays inside the band.
set repair_flop         SDFHx4_ASAP7_75t_L
set repair_util         [expr {0.6 * $util_ceiling}]
set repair_floor        [expr {$target_util - $util_tolerance / 2}]
# The strips are the fences that the plan sizes, and they hold the band.
# The west strip, link bands and slice stages only steer placement, so they
# may start as low as repair_floor_aid to hold the buffers that repair adds
# on their long nets.
set util_band_fences    {mem_* res_*}
set repair_floor_aid    0.45
# The west strip also takes each input port's delay cell and the hold
# cells of the inputs and scan hops, which the repair reserve leaves out.
# In r18 they took its cells from 1,436 to 2,012 um2, the rows along the
# ports ended 96% full, and hold cells were legalized 50 to 80 um from
# their registers. The strip starts at this utilization, so that those
# rows end near the target.
set west_start_util     0.30
# Nets wider than this do not pull a cell into a region.
set adopt_fanout        16
# Width of the link and slice stage band in each channel (um), on its east
# side. The west side is left to repeaters and clock buffers.
set link_width          3.024

# ============================================================================
# Placement
# ============================================================================
set place_density       0.62
# Port buffers: a plain buffer at every pin, and a strong one where a port
# feeds a tree. Inputs all need hold padding, which the tree stage puts
# beside their registers. A delay cell as the input's port buffer drove
# the wire to its registers itself: on the selection inputs it took 150 ps
# at SS for 30 ps at FF, and with one more delay cell for hold at FF those
# paths missed setup at SS by up to 16 ps.
set port_buffer         BUFx2_ASAP7_75t_L
set port_input_buffer   BUFx2_ASAP7_75t_L
set port_tree_buffer    BUFx12f_ASAP7_75t_L
set derate_late         1.05
set derate_early        0.95
# Setup slack kept at SS (ps), for the wires still to come
set setup_margin        20.0
set report_paths        10
set report_endpoints    40

# ============================================================================
# Clock tree
# ============================================================================
# An H-tree from the clock port to one tap per column, then trees below the
# taps. Every clock cell is SLVT, like the slice's own tree, so that both
# sides of a slice interface scale alike between corners. The estimate is
# on M7, which the trunk takes over the slices.
set clock_estimate_layer M7
set clock_trunk_buffer  BUFx24_ASAP7_75t_SL
set clock_tap_buffer    BUFx24_ASAP7_75t_SL
set clock_branch_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_width   *2
set clock_trunk_spacing *2
set cts_root_buffer     BUFx24_ASAP7_75t_SL
set cts_buffers         {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_max_skew        25.0
set cts_max_slew        60.0
# The column trees end at gates and branch buffers, not at registers. At
# the register limit they took five to seven levels from tap to gate over
# the column's height; at this slew they take about 35 ps less at SS.
set cts_column_slew     80.0

# Each column's registers and its slice pin are balanced with chains of
# these buffers, to within the tolerance (ps). The slice's mean register
# latency at each corner comes from its clock report.
set clock_pad_cells     {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_pad_longest   8
set clock_tolerance     3.0
set clock_corners       {SS FF}
# The slice's tree scales more from SS to FF than the top's wired one, so
# no pin chain matches both corners. The pins are matched at FF, where the
# slice's outputs into the stages have the least hold slack. At SS the
# stages then clock 5 to 40 ps ahead of the slice's mean, which the paths
# into the slice (50 ps of hold slack at SS) and out of it (130 ps of
# setup slack) take up.
set clock_pin_corners   {FF}

# Slews at SS came out up to 14% above the estimate once routed, on the scan
# enable's leaves and on long repeated nets that the router took down to
# M5 and below, where the estimate has M6 and M7. Design repair after the
# tree keeps a quarter of each limit in hand for it.
set cts_slew_margin     25
set cts_setup_margin    20.0
set hold_margin         5.0
# The inputs' own delay cells aim further, because the west strip's
# registers came out 15 to 20 ps later once routed and extracted than the
# estimate has them, and its selection inputs then missed hold at FF.
set port_hold_margin    20.0
# Hold repair may use the kit's delay cells, which are barred elsewhere for
# their crowded pins. One of them stands for several buffers on the port
# paths and the scan hops between gated branches.
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The ports and the scan hops took about 29,000 hold cells after the tree,
# which the repair's default cap of a fifth of the instances stops.
set hold_buffer_percent 100

# ============================================================================
# Routing
# ============================================================================
set route_threads       8
# The closing stage repairs on the extracted wires, to which sign-off's own
# extraction adds a few picoseconds either way.
set close_setup_margin  5.0
set close_hold_margin   10.0
set route_adjustment    0.25
