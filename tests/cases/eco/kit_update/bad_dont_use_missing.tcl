# ============================================================================
# bad_dont_use_missing.tcl: the dont-use list lacks the SLVT scan flop
# ============================================================================
set eco_dont_use {
    AOI221x1_ASAP7_75t_L
    AOI221x1_ASAP7_75t_SL
    ICGx1_ASAP7_75t_SL
    OAI33xp33_ASAP7_75t_L
    OAI33xp33_ASAP7_75t_SL
}
