# ============================================================================
# scan_swap.tcl: plain flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/2_1_floorplan.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set twins  [dict create {*}$kit_scan_twins]

# Scan enable
set enable_port [$block findBTerm $scan_enable_port]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================
# The scan flop has two more pins than the plain one, so the instance is made
# again under its own name and place, with its D, CLK and QN nets. SI stays
# open until the chains are stitched after global placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set name [$inst getName]
    if {[matches_any $name $scan_exclude]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept left out"

write_db  $build_dir/2_2_scan.odb
write_def $build_dir/2_2_scan.def
