# ============================================================================
# banned_cells.txt: a short banned list for test cases
# ============================================================================
AOI221x1_ASAP7_75t_L
AOI221x1_ASAP7_75t_SL
ICGx1_ASAP7_75t_SL
OAI33xp33_ASAP7_75t_L
SDFHx1_ASAP7_75t_SL
