# ============================================================================
# picture.tcl: layout picture of a placed or routed level
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set extra_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : {}}]

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $extra_lefs] {
    read_lef $lef
}
read_def $def_file

# Cells and macros only: rails, straps and wires would hide the floorplan.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    $image_file
