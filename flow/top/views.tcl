# ============================================================================
# views.tcl: top abstract and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set corner   $::env(VIEW_CORNER)
set database $::env(VIEW_DB)

# Only this corner's libraries are loaded, the slice's view among them.
# With several corners in one session every view takes the slow
# clock-to-output, which hides hold misses at the chip.
read_db $database
read_views $corner

# The top's constraints set the port driver on every input, clk included.
# It is held out while they are read, because the model would count its
# delay into every arc, and the chip drives these pins itself.
set ::timing_view 1
set ::clock_tree_built 1
rename set_driving_cell held_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell

source $::env(VIEW_LAYER_RC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# ============================================================================
# Timing view
# ============================================================================
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# ============================================================================
# Abstract
# ============================================================================
# Each layer in use is blocked over the whole die. The keep-out square is
# opened again on its own layers and on the implants, since the chip places
# its process monitor and thermal sensor there. Only the M8 and M9 mesh
# stays over it.
if {[info exists ::env(VIEW_LEF)]} {
    set lef   $::env(VIEW_LEF)
    set block [ord::get_db_block]
    set die   [$block getDieArea]

    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne [lindex $keepout_layers 0]} continue
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set keepout [lmap value [list [$box xMin] [$box yMin]] { ord::dbu_to_microns $value }]
        }
    }
    if {$keepout eq ""} {
        error "views: no keep-out obstruction at the north-east corner on [lindex $keepout_layers 0]"
    }
    lassign $keepout keepout_x keepout_y
    set die_x [ord::dbu_to_microns [$die xMax]]
    set die_y [ord::dbu_to_microns [$die yMax]]

    set open_layers $keepout_layers
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "IMPLANT"} { lappend open_layers [$layer getName] }
    }

    write_abstract_lef -bloat_occupied_layers $lef.whole

    set channel [open $lef.whole]
    set lines [split [read $channel] \n]
    close $channel

    # A rectangle over the whole square on an opened layer becomes a strip
    # south of the square and a strip west of it. Any other one that reaches
    # into the square is an error.
    set out {}
    set in_obstructions 0
    set layer ""
    set opened 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
        if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$in_obstructions && $layer in $open_layers
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {$x0 <= $keepout_x && $y0 <= $keepout_y && $x1 >= $die_x && $y1 >= $die_y} {
                lappend out [format "%sRECT  %s %s %s %.4f ;" $indent $x0 $y0 $x1 $keepout_y]
                lappend out [format "%sRECT  %s %.4f %.4f %s ;" $indent $x0 $keepout_y $keepout_x $y1]
                incr opened
                continue
            }
            if {$x1 > $keepout_x && $y1 > $keepout_y} {
                error "views: obstruction $x0 $y0 $x1 $y1 on $layer reaches into the keep-out"
            }
        }
        lappend out $line
    }
    if {$opened == 0} {
        error "views: the abstract has no obstruction over the keep-out to open"
    }

    set channel [open $lef w]
    puts -nonewline $channel [join $out \n]
    close $channel
    file delete $lef.whole
    puts "views: keep-out $keepout_x $keepout_y to $die_x $die_y opened on $opened layers"
}
