# ============================================================================
# floorplan.tcl: top outline, slice row, fences and pins
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_physical
read_views SS
read_verilog $netlist
link_design $design
apply_tool_settings
read_sdc $sdc_file

set block [ord::get_db_block]
set db    [ord::get_db]

proc grid_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ============================================================================
# Regions
# ============================================================================
# Each control unit, link stage, slice stage and stream register slice
# gets a fence of its own, filled before it is sized.
set slice_index {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} { continue }
    if {![regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] has no index"
    }
    dict set slice_index $index $inst
}
if {[dict size $slice_index] != $slice_count} {
    error "found [dict size $slice_index] slices, expected $slice_count"
}

set members {
    west {^u_(apb_regs|cdc|job_dist|core_reset_sync|apb_reset_sync)[./]}
    west {^u_link_pipe_\d+[./]u_port_stage[./]}
}
foreach index [dict keys $slice_index] {
    lappend members link_$index  "^u_link_pipe_${index}\[./\]u_slice_stage\[./\]"
    lappend members stage_$index "^g_slice_stage\\\\?\\\[${index}\\\\?\\\]\[./\]"
    lappend members stage_$index "^reset_slice_n_q\\\\?\\\[${index}\\\\?\\\]"
    lappend members mem_$index   "^u_mem_slice_${index}\[./\]"
    lappend members res_$index   "^u_res_slice_${index}\[./\]"
}
foreach {name pattern} $members {
    if {[$block findGroup $name] eq "NULL"} {
        odb::dbGroup_create [odb::dbRegion_create $block $name] $name
    }
}
foreach inst [$block getInsts] {
    foreach {name pattern} $members {
        if {[regexp $pattern [$inst getName]]} {
            [$block findGroup $name] addInst $inst
            break
        }
    }
}

# Cells that synthesis left outside the units (the stream selects, mostly)
# join the region that all their neighbours share. Wide nets such as
# clocks, resets and enables are not counted as neighbours.
proc adopt_cells {max_fanout} {
    set block [ord::get_db_block]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            set neighbours [$net getITerms]
            if {[llength $neighbours] > $max_fanout} { continue }
            foreach other $neighbours {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} { dict incr votes [$group getName] }
            }
        }
        if {[dict size $votes] == 1} {
            [$block findGroup [dict keys $votes]] addInst $inst
            incr adopted
        }
    }
    return $adopted
}

foreach pass {1 2 3} {
    puts "regions: pass $pass adopted [adopt_cells $adopt_fanout] cells"
}

# A gate outside the units whose loads lie in two fences is copied, one
# copy a fence, each driving its own fence's loads, and joins the first. Synthesis shares terms
# such as a handshake's transfer between the two ends of a link, and one
# shared gate would make one end's path cross the row and back in a cycle.
proc split_shared {} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [$master isSequential]} { continue }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
        if {[llength $outputs] != 1} { continue }
        set output [lindex $outputs 0]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }

        set loads {}
        set free 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} { continue }
            set group [[$iterm getInst] getGroup]
            if {$group eq "NULL"} { incr free; continue }
            dict lappend loads [$group getName] $iterm
        }
        if {[dict size $loads] < 2} { continue }

        set names [dict keys $loads]
        if {$free == 0} { [$block findGroup [lindex $names 0]] addInst $inst }
        foreach name [lrange $names 1 end] {
            # A later pass may find loads for a fence that has a copy already.
            set copy [$block findInst "[$inst getName]_$name"]
            if {$copy eq "NULL"} {
                set copy [odb::dbInst_create $block $master "[$inst getName]_$name"]
                foreach iterm [$inst getITerms] {
                    if {$iterm eq $output || [$iterm getNet] eq "NULL"} { continue }
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
                [$copy findITerm [[$output getMTerm] getName]] connect \
                    [odb::dbNet_create $block "[$net getName]_$name"]
                [$block findGroup $name] addInst $copy
                incr split
            }
            set copy_net [[$copy findITerm [[$output getMTerm] getName]] getNet]
            foreach iterm [dict get $loads $name] {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
    }
    return $split
}

# Each pass reaches one gate further back from the fences. A gate whose
# loads now lie in one fence joins it before the next pass.
for {set pass 1} {$pass <= 6} {incr pass} {
    set split   [split_shared]
    set adopted [adopt_cells $adopt_fanout]
    puts "regions: pass $pass copied $split gates into a second fence, adopted $adopted"
    if {$split == 0 && $adopted == 0} { break }
}

# Flops are counted at their scan twin's area, because the twin takes
# their place right after the floorplan. Synchronizer stages keep theirs.
proc swapped_area {inst} {
    global kit_scan_twins scan_exclude
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $kit_scan_twins $name]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} { set master [[ord::get_db] findMaster [dict get $kit_scan_twins $name]] }
    }
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc group_area {name} {
    set area 0.0
    foreach inst [[[ord::get_db_block] findGroup $name] getInsts] {
        set area [expr {$area + [swapped_area $inst]}]
    }
    return $area
}

# Repair sizes up nearly every flop whose output leaves its fence, most to
# the largest scan flop. The growth of those flops is the fence's repair
# reserve.
proc repair_reserve {name} {
    global kit_scan_twins repair_flop
    set group [[ord::get_db_block] findGroup $name]
    set largest [[ord::get_db] findMaster $repair_flop]
    set largest_area [expr {[ord::dbu_to_microns [$largest getWidth]] * [ord::dbu_to_microns [$largest getHeight]]}]
    set reserve 0.0
    foreach inst [$group getInsts] {
        if {![dict exists $kit_scan_twins [[$inst getMaster] getName]]} { continue }
        set leaves 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} { set leaves 1 }
            foreach other [$net getITerms] {
                if {[[$other getInst] getGroup] ne $group} { set leaves 1 }
            }
        }
        if {$leaves} {
            set reserve [expr {$reserve + max(0.0, $largest_area - [swapped_area $inst])}]
        }
    }
    return $reserve
}

# Row area of a fence. Its swapped cells fill it to the target, unless the
# reserve would take it past the repair plan. The fence then grows, but
# never so far that it starts under the repair floor.
proc fence_area {name} {
    global target_util repair_util repair_floor repair_floor_aid util_band_fences
    set cells [group_area $name]
    set area [expr {max($cells / $target_util, ($cells + [repair_reserve $name]) / $repair_util)}]
    set floor $repair_floor_aid
    foreach pattern $util_band_fences {
        if {[string match $pattern $name]} { set floor $repair_floor }
    }
    return [expr {min($area, $cells / $floor)}]
}

proc largest_area {prefix} {
    set largest 0.0
    foreach group [[ord::get_db_block] getGroups] {
        if {[string match ${prefix}_* [$group getName]]} {
            set largest [expr {max($largest, [fence_area [$group getName]])}]
        }
    }
    return $largest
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

# The stream fences span their slice's width, against the die edge. What
# the south strip gains by rounding to the slice grid stays free between
# the fence and the slice, for repeaters and clock buffers.
set mem_height   [grid_up [expr {[largest_area mem] / $slice_width}] $kit_row_height]
set res_height   [grid_up [expr {[largest_area res] / $slice_width}] $kit_row_height]
set slice_pitch  [grid_up [expr {$slice_width + $channel}] $slice_grid_x]
set row_y        [grid_up [expr {$mem_height + $slice_halo}] $slice_grid_y]
set die_height   [grid_up [expr {$row_y + $slice_height + $slice_halo + $res_height}] $kit_row_height]

# The west strip is the west fence and one channel, which holds the first
# slice's link and stage bands.
set west_area    [expr {max([fence_area west], [group_area west] / $west_start_util)}]
set west_width   [grid_up [expr {$west_area / $die_height}] $site_width]
set row_x        [grid_up [expr {$west_width + $channel}] $slice_grid_x]
set row_end      [expr {$row_x + ($slice_count - 1) * $slice_pitch + $slice_width}]
set keepout_side [grid_up [expr {$die_height * $keepout_share}] $kit_row_height]
set east_width   [grid_up [expr {max($east_column, $keepout_side + $slice_halo)}] $site_width]
set die_width    [grid_up [expr {$row_end + $east_width}] $site_width]
set band_x       [expr {$row_x - $channel}]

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
set slice_x {}
dict for {index inst} $slice_index {
    set x [expr {$row_x + $index * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set slice_x $index $x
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
place_top_pins

# ============================================================================
# Fences
# ============================================================================
proc fence {name box} {
    set region [[[ord::get_db_block] findGroup $name] getRegion]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    $region setRegionType INCLUSIVE
}

proc band_height {name width} {
    global kit_row_height
    return [grid_up [expr {[fence_area $name] / $width}] $kit_row_height]
}

fence west [list 0 0 $west_width $die_height]

# The link stage's band is centred on the slice's selection pins, and the
# slice stage's band sits right above it, next to the job and status pins.
set pin_low  1e9
set pin_high -1e9
foreach mterm [$master getMTerms] {
    if {![string match sel_* [$mterm getName]]} { continue }
    set box [$mterm getBBox]
    set pin_low  [expr {min($pin_low, [ord::dbu_to_microns [$box yMin]])}]
    set pin_high [expr {max($pin_high, [ord::dbu_to_microns [$box yMax]])}]
}

dict for {index x} $slice_x {
    set x1 [expr {$x + $slice_width}]
    set band_right [expr {$x - $slice_halo}]
    set band_left  [expr {$band_right - $link_width}]
    set link_height  [band_height link_$index $link_width]
    set stage_height [band_height stage_$index $link_width]
    set link_low  [expr {$row_y + max(0.0, floor((($pin_low + $pin_high - $link_height) / 2) / $kit_row_height) * $kit_row_height)}]
    set link_high [expr {$link_low + $link_height}]
    fence link_$index  [list $band_left $link_low $band_right $link_high]
    fence stage_$index [list $band_left $link_high $band_right [expr {$link_high + $stage_height}]]
    fence mem_$index   [list $x 0 $x1 $mem_height]
    fence res_$index   [list $x [expr {$die_height - $res_height}] $x1 $die_height]
}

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
puts $report ""

# Cells as synthesized, after the swap and with the repair reserve
puts $report [format "%-10s %7s %9s %9s %9s %9s %6s %6s %6s" \
    region cells "cell um2" "scan um2" "reserve" "row um2" start scan plan]
foreach group [$block getGroups] {
    set name [$group getName]
    set rows 0.0
    foreach box [[$group getRegion] getBoundaries] {
        set rows [expr {$rows + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
    set cells 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set swapped [group_area $name]
    set reserve [repair_reserve $name]
    puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %5.1f%% %5.1f%% %5.1f%%" $name \
        [llength [$group getInsts]] $cells $swapped $reserve $rows [expr {100.0 * $cells / $rows}] \
        [expr {100.0 * $swapped / $rows}] [expr {100.0 * ($swapped + $reserve) / $rows}]]
}
close $report

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
