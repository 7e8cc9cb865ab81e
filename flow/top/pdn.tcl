# ============================================================================
# pdn.tcl: top power mesh and stacks to the slices
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/scan.odb
apply_tool_settings

set_layer_rc -layer M8 -resistance $rc_m8
set_layer_rc -layer M9 -resistance $rc_m9

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Rails and M5 straps serve the strips and channels. M6 and M7 run over the
# slices as well and carry the mesh down to their M5 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid top -layer M6 -width $strap6_width -spacing $strap6_spacing \
    -pitch $strap6_pitch -offset $strap6_offset
add_pdn_stripe -grid top -layer M7 -width $strap7_width -spacing $strap7_spacing \
    -pitch $strap7_pitch -offset $strap7_offset
add_pdn_stripe -grid top -layer M8 -width $strap8_width -spacing $strap8_spacing \
    -pitch $strap8_pitch -offset $strap8_offset
add_pdn_stripe -grid top -layer M9 -width $strap9_width -spacing $strap9_spacing \
    -pitch $strap9_pitch -offset $strap9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_67
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_89

# ============================================================================
# Slices
# ============================================================================
define_pdn_grid -macro -name slices -cells $slice_master -voltage_domains CORE \
    -halo [list $slice_grid_halo $slice_grid_halo $slice_grid_halo $slice_grid_halo]
add_pdn_connect -grid slices -layers {M5 M6}

pdngen

# ============================================================================
# Pins
# ============================================================================
# The pins are placed again now that the straps stand, so that none is left
# on a strap of its layer.
place_top_pins

# ============================================================================
# Checks and results
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
