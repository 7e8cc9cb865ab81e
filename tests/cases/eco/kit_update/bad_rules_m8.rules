# ============================================================================
# bad_rules_m8.rules: one M8 coupling value raised by 10%
# ============================================================================
Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 3 width 0.018
0 0 0 0.0312
0 0.036 0 0.0312
0.144 0 0.144 0.0312
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 3 width 0.018
0.018 1.045e-04 1.65e-05 0.0156
0.036 6.05e-05 1.87e-05 0.0156
0.108 0 5.28e-05 0.0156
END DIST

Metal 1 DIAGUNDER
WIDTH Table 1 entries:  0.018

Metal 1 DIAGUNDER 2
DIST count 2 width 0.018
0 0 2.42e-05 0.0156
0.018 0 2.233e-05 0.0156
END DIST

Metal 3 OVERUNDER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 1 UNDER 4
DIST count 2 width 0.018
0.018 9.867e-05 2.079e-05 0.0156
0.036 5.577e-05 3.278e-05 0.0156
END DIST

Metal 7 UNDER
WIDTH Table 1 entries:  0.032

Metal 7 UNDER 8
DIST count 2 width 0.032
0.032 7.931e-05 2.75e-05 0.0093
0.064 4.84e-05 3.41e-05 0.0093
END DIST

Metal 8 OVER
WIDTH Table 1 entries:  0.04

Metal 8 OVER 7
DIST count 2 width 0.04
0.04 7.26e-05 3.3e-05 0.0084
0.08 3.9e-05 4.2e-05 0.0084
END DIST

Metal 9 OVER
WIDTH Table 1 entries:  0.04

Metal 9 OVER 8
DIST count 2 width 0.04
0.04 6.1e-05 3.6e-05 0.0089
0.08 3.5e-05 4.4e-05 0.0089
END DIST

Metal 10 OVER
WIDTH Table 1 entries:  0.04

Metal 10 OVER 9
DIST count 1 width 0.04
0.04 0 0 0
END DIST
END DensityModel 0
