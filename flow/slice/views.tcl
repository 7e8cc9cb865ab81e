# ============================================================================
# views.tcl: slice abstract and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set corner   $::env(VIEW_CORNER)
set database $::env(VIEW_DB)

# Only this corner's libraries are loaded. With several corners in one
# session every view takes the slow clock-to-output, which hides hold
# misses at the top.
read_db $database
read_views $corner

# The constraints leave out the port driver in a view, since the model
# would count its delay into every arc. Behind a clock tree the port delays
# follow the tree and the clock is propagated.
set ::timing_view 1
set routed [info exists ::env(VIEW_SPEF)]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $sdc_file

source $kit_dir/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ============================================================================
# Views
# ============================================================================
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
