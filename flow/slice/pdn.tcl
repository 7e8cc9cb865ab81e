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
# M1 rails and M5 straps, which reach the die edge and are the supply pins.
# The core grid has no M4 straps of its own: an M4 strap over a rail of the
# other net blocks that rail's via stacks to M5 (PDN-0179), so M4 carries
# only the banks' own supply bars.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $strap5_pitch -offset $strap5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M5}

# ============================================================================
# Banks
# ============================================================================
# The bank's supply pins are M4 bars across its full width, joined to the M5
# straps that pass over it.
define_pdn_grid -name banks -macro -cells $bank_master -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/2_3_pdn.odb
write_def $build_dir/2_3_pdn.def
