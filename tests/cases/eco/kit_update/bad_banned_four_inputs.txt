# ============================================================================
# bad_banned_four_inputs.txt: an AOI of four inputs is listed
# ============================================================================
AOI221x1_ASAP7_75t_L
AOI221x1_ASAP7_75t_SL
AOI22x1_ASAP7_75t_L
ICGx1_ASAP7_75t_SL
OAI33xp33_ASAP7_75t_L
OAI33xp33_ASAP7_75t_SL
SDFHx1_ASAP7_75t_SL
