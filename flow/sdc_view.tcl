# ============================================================================
# sdc_view.tcl: one mode's constraints resolved on a routed level
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sdc view: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} {
        error "sdc view: $name ($path) is missing or empty"
    }
    return $path
}

set database [input_file SDC_VIEW_DB]
set spef     [input_file SDC_VIEW_SPEF]
set sdc_in   [input_file SDC_VIEW_IN]
set layer_rc [input_file SDC_VIEW_LAYER_RC]
set sdc_out  [setting SDC_VIEW_OUT]
set corners  [setting SDC_VIEW_CORNERS]

set_thread_count [setting SDC_VIEW_THREADS]

# ============================================================================
# Design
# ============================================================================
# The top also reads the slice's view of each corner.
read_db $database
define_corners {*}$corners
foreach corner $corners {
    foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
    if {[info exists ::env(SLICE_LIB_$corner)]} {
        read_liberty -corner $corner [input_file SLICE_LIB_$corner]
    }
}

# The parasitics come before the constraints, because the port delays take
# their reference register from the clock arrivals of every corner loaded.
source $layer_rc
foreach corner $corners { read_spef -corner $corner $spef }

# ============================================================================
# Constraints
# ============================================================================
# The port driver stays in, as the sign-off reads it. The written file
# holds plain commands, with each port delay's reference pin written out
# where the constraints computed it.
set ::clock_tree_built 1
read_sdc $sdc_in
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $sdc_out
if {![file isfile $sdc_out] || [file size $sdc_out] == 0} {
    error "sdc view: nothing written to $sdc_out"
}
