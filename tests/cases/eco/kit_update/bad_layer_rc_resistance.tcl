# ============================================================================
# bad_layer_rc_resistance.tcl: M2 resistance raised with its capacitance
# ============================================================================
set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1.1e-10
set_layer_rc -layer M2 -resistance 5.06E-02 -capacitance 2.035E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 1.617E-01
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.2E-01
set_wire_rc -signal -resistance 3.2E-02 -capacitance 1.903E-01
set_wire_rc -clock -resistance 5.1E-02 -capacitance 1.595E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V8 -resistance 6.3E-03
