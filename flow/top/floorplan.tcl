# ============================================================================
# floorplan.tcl: top outline, slice row, keep-out and pins
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_physical
read_views SS
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set db    [ord::get_db]

proc grid_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ============================================================================
# Outline
# ============================================================================
set master       [$db findMaster $slice_master]
set slice_width  [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set site_width   0
foreach library [$db getLibs] {
    set site [$library findSite $kit_site]
    if {$site ne "NULL"} { set site_width [ord::dbu_to_microns [$site getWidth]] }
}
set slice_pitch  [grid_up [expr {$slice_width + $channel}] $slice_grid_x]
set row_x        [grid_up $west_strip $slice_grid_x]
set row_y        [grid_up $south_strip $slice_grid_y]
set row_end      [expr {$row_x + ($slice_count - 1) * $slice_pitch + $slice_width}]
set die_height   [grid_up [expr {$row_y + $slice_height + $north_strip}] $kit_row_height]
set keepout_side [grid_up [expr {$die_height * $keepout_share}] $kit_row_height]
set east_width   [grid_up [expr {max($east_column, $keepout_side + $slice_halo)}] $site_width]
set die_width    [grid_up [expr {$row_end + $east_width}] $site_width]

if {$slice_pitch - $slice_width > $channel_max} {
    error "channel of [expr {$slice_pitch - $slice_width}] um is over $channel_max um"
}

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
kit_make_tracks

# ============================================================================
# Slices
# ============================================================================
# Each slice is found by its master and placed by the index in its name,
# slice 0 at the west end.
set slice_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} { continue }
    if {![regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] has no index"
    }
    set x [expr {$row_x + $index * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set slice_x $index $x
}
if {[dict size $slice_x] != $slice_count} {
    error "found [dict size $slice_x] slices, expected $slice_count"
}

# ============================================================================
# Keep-out and east column
# ============================================================================
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]

# Rows are cut back out of the keep-out before the grid is built, because
# the followpin rails would otherwise put M1 and M2 there. The row under its
# edge goes too, since its upper rail would lie on the edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMax]] < $keepout_y - 1e-6} { continue }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set x0     [$box xMin]
    set sites  [expr {int(round(($keepout_x - [ord::dbu_to_microns $x0]) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
foreach layer_name $keepout_layers {
    set layer [[$db getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] \
        [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# The column below the keep-out takes only filler and decap. The blockage
# is lifted by the stage that inserts them.
create_blockage -soft -region [list [expr {$row_end + $slice_halo}] 0 $die_width $keepout_y]

# ============================================================================
# Rows and taps
# ============================================================================
tapcell -distance $tap_distance \
    -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# ============================================================================
# Pins
# ============================================================================
# Memory streams enter under their slice and results leave over it. All
# other ports are on the west edge.
dict for {index x} $slice_x {
    set low  [expr {$x + $pin_corner_gap}]
    set high [expr {$x + $slice_width - $pin_corner_gap}]
    set_io_pin_constraint -pin_names [get_ports mem${index}_*] -region bottom:$low-$high
    set_io_pin_constraint -pin_names [get_ports res${index}_*] -region top:$low-$high
}
set west_ports {}
foreach port [get_ports *] {
    if {![regexp {^(mem|res)\d+_} [get_name $port]]} { lappend west_ports $port }
}
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns \
    -corner_avoidance $pin_corner_gap \
    -exclude top:$keepout_x-$die_width \
    -exclude right:*

# ============================================================================
# Scan swap
# ============================================================================
# Every plain flop outside the synchronizers takes its scan twin. Scan
# inputs are stitched after the first placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $kit_scan_twins $master_name]} { continue }
    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} { continue }
    # The twin has more pins, so the flop is rebuilt under its own name.
    set twin [$db findMaster [dict get $kit_scan_twins $master_name]]
    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

# ============================================================================
# Results
# ============================================================================
set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-16s %10.3f" die_width      $die_width]
puts $report [format "%-16s %10.3f" die_height     $die_height]
puts $report [format "%-16s %10.3f" west_strip     $row_x]
puts $report [format "%-16s %10.3f" south_strip    $row_y]
puts $report [format "%-16s %10.3f" north_strip    [expr {$die_height - $row_y - $slice_height}]]
puts $report [format "%-16s %10.3f" channel        [expr {$slice_pitch - $slice_width}]]
puts $report [format "%-16s %10.3f" east_column    [expr {$die_width - $row_end}]]
puts $report [format "%-16s %10.3f" keepout_side   $keepout_side]
puts $report [format "%-16s %10d"   scan_flops     $swapped]
close $report

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
