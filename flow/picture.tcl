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

# Cells and macros, with the routing of the layers named in
# PICTURE_LAYERS. Rails and straps would hide the floorplan, so supply nets
# stay off.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set options [list -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Instances/* true}]
if {[info exists ::env(PICTURE_LAYERS)]} {
    foreach layer $::env(PICTURE_LAYERS) {
        lappend options -display_option "Layers/$layer true"
    }
    lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
}
save_image -resolution $resolution {*}$options $image_file
