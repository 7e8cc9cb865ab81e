# ============================================================================
# kit.tcl: ASAP7 files and cells used at every level
# ============================================================================

set kit_dir    /opt/orfs/flow/platforms/asap7
set kit_lib    $kit_dir/lib/NLDM
set kit_lef    $kit_dir/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set kit_tech_lef   $kit_lef/asap7_tech_1x_201209.lef
set kit_cell_lefs  [list \
    $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_macro_lefs [list $kit_lef/fakeregfile_128x64.lef]

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# The register file has one view only, and it comes last because the first
# library read sets the units (ps and fF).
proc kit_liberty {corner} {
    global kit_lib
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $kit_lib/fakeregfile_128x64.lib
    return $files
}

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
# x offset, x pitch, y offset, y pitch in um. M2 is set apart: each 0.27 um
# row holds seven tracks, with a wider step at the rails.
set kit_tracks {
    M1 {0.009 0.036 0.009 0.036}
    M3 {0.009 0.036 0.009 0.036}
    M4 {0.009 0.036 0.012 0.048}
    M5 {0.012 0.048 0.012 0.048}
    M6 {0.012 0.048 0.016 0.064}
    M7 {0.016 0.064 0.016 0.064}
    M8 {0.116 0.080 0.116 0.080}
    M9 {0.116 0.080 0.116 0.080}
}
set kit_m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

proc kit_make_tracks {} {
    global kit_tracks kit_m2_track_offsets kit_row_height
    foreach {layer grid} $kit_tracks {
        lassign $grid x_offset x_pitch y_offset y_pitch
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    foreach y_offset $kit_m2_track_offsets {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $kit_row_height
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set kit_site        asap7sc7p5t
set kit_row_height  0.270
set kit_tap_cell    TAPCELL_ASAP7_75t_L
set kit_tie_high    {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low     {TIELOx1_ASAP7_75t_L L}
set kit_fill_cells  {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                     DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                     DECAPx10_ASAP7_75t_L}
set kit_hold_buffer BUFx2_ASAP7_75t_L
set kit_port_driver BUFx4_ASAP7_75t_L

# Cells that synthesis and repair never use. Sequential cells stay LVT, and
# every flop needs a scan twin, so the Q-output flops (DFFHQx4, DFFLQx4) are
# barred. The smallest sizes are barred because their pins crowd M1 and M2.
set kit_dont_use {
    DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL
    DFFHQx4_* DFFLQx4_* DFFLQN*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Scan flops come only from the scan swap after the floorplan.
set kit_synth_dont_use {SDF*}

# Scan twins of the plain flops, by drive strength.
set kit_scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
