# ============================================================================
# pdn.tcl: slice power grid on M1 to M5
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/2_2_scan.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# M1 rails and M5 straps, which are the supply pins. The straps end at the
# core's edge, short of the north and south pins on M5.
# The core grid has no M4 straps of its own: an M4 strap over a rail of the
# other net blocks that rail's via stacks to M5 (PDN-0179), so M4 carries
# only the banks' own supply bars.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
# The strap pattern starts at the west halo's inner edge, so that no pair
# stands in the halo, where the banks' pins need every M5 track, and single
# pairs fill in at the other halo and the core's edges. A stripe's offset
# places its centre line.
set core_llx [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
lassign [strap_pairs] pattern extra
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $strap5_pitch -offset [expr {[lindex $pattern 0 0] + $strap5_width / 2 - $core_llx}]
foreach span $extra {
    add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing -pitch $strap5_pitch \
        -offset [expr {[lindex $span 0] + $strap5_width / 2 - $core_llx}] -number_of_straps 1
}
puts [format "pdn: %d strap pairs from %.3f um, single pairs at %s um" [llength $pattern] \
    [lindex $pattern 0 0] [join [lmap span $extra { format %.3f [lindex $span 0] }] ", "]]
add_pdn_connect -grid core -layers {M1 M5}

# ============================================================================
# Banks
# ============================================================================
# The bank's supply pins are M4 bars across its full width, joined to the M5
# straps that pass over it.
define_pdn_grid -name banks -macro -cells $bank_master -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ============================================================================
# M2 pads over the rail vias
# ============================================================================
# Each V1 array from a rail to a strap gets a taller M2 pad. The router's
# rules hold V1's corner spacing of 30 nm to no fixed via, and it put pin
# vias diagonally beside these arrays. The pad gives the array a 7 nm M2
# end cap, so the deck asks 27 nm rather than 30, and the router's M2
# spacing to the pad keeps its vias at least 27 nm away. At 9 nm the pad's
# corners came within M2's 20 nm corner spacing of wires on the next track.
set block  [ord::get_db_block]
set m2     [[[ord::get_db] getTech] findLayer M2]
set reach    [ord::microns_to_dbu $rail_via_pad]
# The pad covers the V2 array's M2 pad as well (5 nm past the cuts), since
# M2 takes rectangles only.
set overhang 5
set pads   0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set arrays {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set cuts [lmap shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "V1"} continue
                list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }]
            if {[llength $cuts]} { lappend arrays $cuts }
        }
        foreach cuts $arrays {
            set x0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
            set y0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
            set x1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
            set y1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
            odb::dbSBox_create $swire $m2 [expr {$x0 - $overhang}] [expr {$y0 - $reach}] \
                [expr {$x1 + $overhang}] [expr {$y1 + $reach}] STRIPE
            incr pads
        }
    }
}
puts "pdn: $pads M2 pads over the rail vias"

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/2_3_pdn.odb
write_def $build_dir/2_3_pdn.def
