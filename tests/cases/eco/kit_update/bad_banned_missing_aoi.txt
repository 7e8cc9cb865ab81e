# ============================================================================
# bad_banned_missing_aoi.txt: the SLVT AOI of five inputs is missing
# ============================================================================
AOI221x1_ASAP7_75t_L
ICGx1_ASAP7_75t_SL
OAI33xp33_ASAP7_75t_L
OAI33xp33_ASAP7_75t_SL
SDFHx1_ASAP7_75t_SL
