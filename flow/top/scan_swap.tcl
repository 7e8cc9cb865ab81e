# ============================================================================
# scan_swap.tcl: top flops to their scan twins
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/floorplan.odb
apply_tool_settings

set block [ord::get_db_block]
set db    [ord::get_db]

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

    # The twin has more pins, so the flop is rebuilt under its own name and
    # in its own fence.
    set twin  [$db findMaster [dict get $kit_scan_twins $master_name]]
    set group [$inst getGroup]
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
    if {$group ne "NULL"} { $group addInst $scan_flop }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

write_db  $build_dir/scan.odb
write_def $build_dir/scan.def
