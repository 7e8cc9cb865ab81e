# ============================================================================
# bad_banned_lvt_clock_gate.txt: an LVT clock gate is listed
# ============================================================================
AOI221x1_ASAP7_75t_L
AOI221x1_ASAP7_75t_SL
ICGx1_ASAP7_75t_L
ICGx1_ASAP7_75t_SL
OAI33xp33_ASAP7_75t_L
OAI33xp33_ASAP7_75t_SL
SDFHx1_ASAP7_75t_SL
