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
  CAPACITANCE CPERSQDIST 0.0528 ;
  EDGECAPACITANCE 0.044 ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  CAPACITANCE CPERSQDIST 0.0462 ;
  EDGECAPACITANCE 0.0418 ;
END M3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  CAPACITANCE CPERSQDIST 0.0396 ;
  EDGECAPACITANCE 0.0385 ;
END M4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  CAPACITANCE CPERSQDIST 0.0374 ;
  EDGECAPACITANCE 0.0363 ;
END M5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  CAPACITANCE CPERSQDIST 0.0250 ;
  EDGECAPACITANCE 0.033 ;
END M6

END LIBRARY
