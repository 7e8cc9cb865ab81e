# ============================================================================
# extract.tcl: parasitics of a routed level
# ============================================================================

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract: $name is not set"
    }
    set path $::env($name)
    if {![file isfile $path] || [file size $path] == 0} {
        error "extract: $name ($path) is missing or empty"
    }
    return $path
}

set database [input_file EXTRACT_DB]
set rules    [input_file EXTRACT_RULES]
set spef     $::env(EXTRACT_SPEF)

set_thread_count $::env(EXTRACT_THREADS)
read_db $database

# The rules file holds a single model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

if {![file isfile $spef] || [file size $spef] == 0} {
    error "extract: no parasitics written to $spef"
}
