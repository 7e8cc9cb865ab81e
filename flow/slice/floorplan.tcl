# ============================================================================
# floorplan.tcl: slice outline, banks and pins
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] { read_lef $lef }
read_views SS
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_file

# ============================================================================
# Outline from the synthesized area
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set bank_area  0.0
set banks      {}
# Flops are counted at their scan twins' area, since the swap follows the
# floorplan and the 62% start holds for the swapped netlist.
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $kit_scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $kit_scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $bank_master} {
        lappend banks $inst
        set bank_area [expr {$bank_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set slice_area [expr {($cell_area + $bank_area) / $target_util}]

# Die width west + n W + (n - 1) channels + keep-out = aspect x die height,
# with die height H + strips and keep-out a share of it. With A = W H this is
# a quadratic in H.
set strips     [expr {$row_south + $row_north}]
set slope      [expr {$die_aspect - $keepout_share}]
set width_rest [expr {$slope * $strips - $row_west - ($row_slices - 1) * $row_channel}]
set root       [expr {sqrt($width_rest ** 2 + 4 * $slope * $row_slices * $slice_area)}]
set height     [expr {(-$width_rest + $root) / (2 * $slope)}]
set die_height [expr {ceil($height / $outline_grid_y) * $outline_grid_y}]
set width      [expr {($slope * $die_height + $width_rest) / $row_slices}]
set die_width  [expr {ceil($width / $outline_grid_x) * $outline_grid_x}]

set top_height [expr {$die_height + $strips}]
set top_width  [expr {$row_west + $row_slices * $die_width + ($row_slices - 1) * $row_channel \
                      + $keepout_share * $top_height}]
set die_util   [expr {($cell_area + $bank_area) / ($die_width * $die_height)}]

file mkdir $build_dir
set outline [open $build_dir/outline.txt w]
puts $outline [format "%-16s %10.1f um2" cell_area  $cell_area]
puts $outline [format "%-16s %10.1f um2" bank_area  $bank_area]
puts $outline [format "%-16s %10.2f"     target_util $target_util]
puts $outline [format "%-16s %10.1f um2" slice_area $slice_area]
puts $outline [format "%-16s %10.3f um"  height     $height]
puts $outline [format "%-16s %10.3f um"  width      $width]
puts $outline [format "%-16s %10.3f um"  die_height $die_height]
puts $outline [format "%-16s %10.3f um"  die_width  $die_width]
puts $outline [format "%-16s %10.1f %%"  die_util   [expr {100 * $die_util}]]
puts $outline [format "%-16s %10.3f um"  top_width  $top_width]
puts $outline [format "%-16s %10.3f um"  top_height $top_height]
puts $outline [format "%-16s %10.3f"     top_aspect [expr {$top_width / $top_height}]]
close $outline
puts [format "floorplan: outline %.3f x %.3f um from %.1f um2 at %.0f%%, top die %.1f x %.1f um" \
    $die_width $die_height [expr {$cell_area + $bank_area}] [expr {100 * $target_util}] $top_width $top_height]

# ============================================================================
# Rows
# ============================================================================
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
kit_make_tracks

set core       [$block getCoreArea]
set core_llx   [expr {double([$core xMin]) / $dbu}]
set core_lly   [expr {double([$core yMin]) / $dbu}]
set core_urx   [expr {double([$core xMax]) / $dbu}]
set core_ury   [expr {double([$core yMax]) / $dbu}]
set core_area  [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set util       [expr {($cell_area + $bank_area) / $core_area}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, banks %.1f um2, utilization %.1f%% (target %.0f%%)" \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $cell_area $bank_area \
    [expr {100 * $util}] [expr {100 * $target_util}]]
if {abs($util - $target_util) > $util_tolerance} {
    puts "Warning: utilization is more than [expr {round(100 * $util_tolerance)}] points off the target"
}

# ============================================================================
# Bank columns
# ============================================================================
# Banks 0 to 3 stand in the west column and 4 to 7 in the east column, each
# from south to north. Pins are on the macro's west edge, so the west column
# is mirrored to face the centre.
if {[llength $banks] != 8} {
    error "floorplan: expected 8 instances of $bank_master, found [llength $banks]"
}
set banks [lmap name [lsort -dictionary [lmap inst $banks { $inst getName }]] { $block findInst $name }]
set master       [[lindex $banks 0] getMaster]
set bank_width   [expr {double([$master getWidth]) / $dbu}]
set bank_height  [expr {double([$master getHeight]) / $dbu}]

set stack_height [expr {4 * $bank_height + 3 * $bank_gap}]
set bank_bottom  [expr {$core_lly + $bank_south_room * ($core_ury - $core_lly - $stack_height)}]
set bank_bottom  [expr {round($bank_bottom / $kit_row_height) * $kit_row_height}]

# The mirrored column is moved east until its pins stand on the M3 and M5
# tracks exactly as the east column's do. At the core's edge the pins next
# to the bank's M4 supply bars could only be reached with a wire end inside
# the bank, which broke the M4 spacing rules.
set east_x  [expr {$core_urx - $bank_width}]
set west_x  [expr {$core_llx + fmod($east_x - ($core_llx + $bank_width - $bank_pin_depth), $bank_track_period)}]

foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set row [expr {$index % 4}]
    set y [expr {$bank_bottom + $row * ($bank_height + $bank_gap)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
    }
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-28s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance \
    -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# ============================================================================
# Pins
# ============================================================================
proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_name $port }
}

set west_ports {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![string match mem_* $name] && ![string match res_* $name] && $name ne "clk"} {
        lappend west_ports $name
    }
}

# The clock pin sits in the middle of the west pin window, nearest the
# channel where the clock trunk of the top has its buffers.
set pin_west_high [expr {$bank_bottom - $pin_bank_gap}]
place_pin -pin_name clk -layer $clock_pin_layer -force_to_die_boundary \
    -location [list 0 [expr {($pin_west_low + $pin_west_high) / 2}]]

set_io_pin_constraint -pin_names [port_names mem_tdata*] -group -order
set_io_pin_constraint -pin_names [port_names res_tdata*] -group -order
set_io_pin_constraint -pin_names [port_names res_tkeep*] -group -order
set_io_pin_constraint -pin_names [port_names sel_data*]  -group -order
set_io_pin_constraint -pin_names [port_names mem_*] -region bottom:*
set_io_pin_constraint -pin_names [port_names res_*] -region top:*
set_io_pin_constraint -pin_names $west_ports -region left:$pin_west_low-$pin_west_high
place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns -corner_avoidance $pin_corner_gap \
    -min_distance $pin_min_tracks -min_distance_in_tracks -exclude right:*

# ============================================================================
# Routing layers
# ============================================================================
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top

write_db  $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
