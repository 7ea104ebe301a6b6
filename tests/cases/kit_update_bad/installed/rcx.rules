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
0.018 9.5e-05 8.8e-06 0.0148563
0.036 5.7e-05 1.02e-05 0.0148563
0.144 0 3.8e-05 0.0148563
0.216 0 3.1e-05 0.0148563
END DIST

Metal 4 UNDER
WIDTH Table 1 entries:  0.024

Metal 4 UNDER 5
DIST count 3 width 0.024
0.024 7.1e-05 1.3e-05 0.0093
0.048 4.2e-05 1.9e-05 0.0093
0.192 0 4.4e-05 0.0093
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.032

Metal 6 OVER 5
DIST count 2 width 0.032
0.032 6.3e-05 2.2e-05 0.0054
0.064 3.9e-05 2.9e-05 0.0054
END DIST

END DensityModel 0
