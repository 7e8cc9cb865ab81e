# ============================================================================
# bad_layer_rc_m1.tcl: M1 left at the kit's placeholder capacitance
# ============================================================================
set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.6E-02 -capacitance 2.035E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 1.617E-01
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.2E-01
set_wire_rc -signal -resistance 3.2E-02 -capacitance 1.903E-01
set_wire_rc -clock -resistance 5.1E-02 -capacitance 1.595E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V8 -resistance 6.3E-03
