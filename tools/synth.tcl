# ============================================================================
# synth.tcl: gatesyn script for every level
# ============================================================================

set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set threads   $::env(SYNTH_THREADS)

source [file join [file dirname [info script]] .. flow kit.tcl]
file mkdir $out_dir

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty [kit_liberty SS]
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs {*}$kit_macro_lefs
set_dont_use [concat $kit_dont_use $kit_synth_dont_use]
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_slang -top $top -I [file dirname [lindex $sources 0]] {*}$sources

# Hardened blocks stay instances, timed later from their own views.
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $module
    }
}

# Registers keep their names and are neither joined nor dropped when they
# are constant or equal from reset, so the register-by-register check of the
# netlist against the RTL can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules while logic is still optimised across their ports,
# so every cell can be counted by unit.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/$top.v
report_results                      > $out_dir/results.rpt
report_cell_usage                   > $out_dir/cells_by_module.rpt
report_cell_usage -flat             > $out_dir/cells.rpt
report_checks -path_count 20        > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
