VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 4000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  CAPACITANCE CPERSQDIST 0.0520 ;
  EDGECAPACITANCE 0.0310 ;
END M1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  CAPACITANCE CPERSQDIST 0.0480 ;
  EDGECAPACITANCE 0.0400 ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  CAPACITANCE CPERSQDIST 0.0440 ;
  EDGECAPACITANCE 0.0380 ;
END M3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  CAPACITANCE CPERSQDIST 0.0360 ;
  EDGECAPACITANCE 0.0350 ;
END M4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  CAPACITANCE CPERSQDIST 0.0340 ;
  EDGECAPACITANCE 0.0330 ;
END M5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  CAPACITANCE CPERSQDIST 0.0250 ;
  EDGECAPACITANCE 0.0300 ;
END M6

END LIBRARY
