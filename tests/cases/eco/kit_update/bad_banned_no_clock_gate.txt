# ============================================================================
# bad_banned_no_clock_gate.txt: the SLVT clock gate class is missing
# ============================================================================
AOI221x1_ASAP7_75t_L
AOI221x1_ASAP7_75t_SL
OAI33xp33_ASAP7_75t_L
OAI33xp33_ASAP7_75t_SL
SDFHx1_ASAP7_75t_SL
