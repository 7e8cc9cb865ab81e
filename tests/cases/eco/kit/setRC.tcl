# ============================================================================
# setRC.tcl: hand-written layer RC for test cases
# ============================================================================
set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.6E-02 -capacitance 1.85E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 1.47E-01
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.2E-01
set_wire_rc -signal -resistance 3.2E-02 -capacitance 1.73E-01
set_wire_rc -clock -resistance 5.1E-02 -capacitance 1.45E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V8 -resistance 6.3E-03
