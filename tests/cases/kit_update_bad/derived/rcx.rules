Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 6
DensityRate 1  0

DensityModel 0

Metal 2 RESOVER
WIDTH Table 1 entries:  0.018

Metal 2 RESOVER 0
DIST count 3 width 0.018
0 0 0 0.0297125
0 0.036 0 0.0297125
0.18 0 0.18 0.0297125
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 4 width 0.018
0.018 0.0001045 9.68e-06 0.0148563
0.036 6.27e-05 1.02e-05 0.0148563
0.144 0 4.18e-05 0.0148563
0.216 0 3.41e-05 0.0148563
END DIST

Metal 4 UNDER
WIDTH Table 1 entries:  0.024

Metal 4 UNDER 5
DIST count 3 width 0.024
0.024 7.81e-05 1.43e-05 0.01023
0.048 4.62e-05 2.09e-05 0.0093
0.192 0 4.84e-05 0.0093
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.032

Metal 6 OVER 5
DIST count 2 width 0.032
0.032 6.3e-05 2.2e-05 0.0054
0.064 3.9e-05 2.9e-05 0.0054
END DIST

END DensityModel 0
