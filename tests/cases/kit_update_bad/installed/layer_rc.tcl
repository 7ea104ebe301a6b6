set_layer_rc -layer M1 -resistance 7.00000E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.60000E-02 -capacitance 1.80000E-01
set_layer_rc -layer M3 -resistance 3.60000E-02 -capacitance 1.50000E-01
set_layer_rc -layer M4 -resistance 2.00000E-02 -capacitance 1.90000E-01
set_layer_rc -layer M5 -resistance 1.90000E-02 -capacitance 1.70000E-01
set_layer_rc -layer M6 -resistance 1.20000E-02 -capacitance 1.75000E-01
set_layer_rc -layer M7 -resistance 1.25000E-02 -capacitance 1.45000E-01
set_wire_rc -signal -resistance 3.20000E-02 -capacitance 1.70000E-01
set_wire_rc -clock -resistance 5.10000E-02 -capacitance 1.45000E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
