# Estimation RC for isoe, written by scripts/rc_fit.tcl (make rc-fit) from the OpenRCX extraction of 12:58:26 Sunday December 20, 2026
# Source it after the kit set-up's rc.tcl. Units follow the Liberty (kohm/um, fF/um).

# signal layers
set_layer_rc -layer M2 -resistance 2.97734e-02 -capacitance 1.72774e-01
set_layer_rc -layer M3 -resistance 3.12866e-02 -capacitance 1.69149e-01
set_layer_rc -layer M4 -resistance 1.80128e-02 -capacitance 1.89598e-01
set_layer_rc -layer M5 -resistance 1.89877e-02 -capacitance 1.83524e-01
set_layer_rc -layer M6 -resistance 1.18953e-02 -capacitance 1.71397e-01
set_layer_rc -layer M7 -resistance 1.25271e-02 -capacitance 1.75911e-01

# vias
set_layer_rc -via V1 -resistance 1.75882e-02
set_layer_rc -via V2 -resistance 1.77132e-02
set_layer_rc -via V3 -resistance 1.77519e-02
set_layer_rc -via V4 -resistance 1.21581e-02
set_layer_rc -via V5 -resistance 1.18000e-02  ;# too few vias to fit, kit figure
set_layer_rc -via V6 -resistance 8.20000e-03  ;# too few vias to fit, kit figure

# Steiner trees
# The figures below hold for minimum-length trees, which the router builds too. The default
# mix with shortest paths gives dense nets driver-to-load paths far shorter than routed.
set_routing_alpha 0

# wires
set_wire_rc -signal -h_resistance 3.09221e-02 -v_resistance 5.97376e-02 -h_capacitance 1.89781e-01 -v_capacitance 1.84812e-01
set_wire_rc -clock -h_resistance 3.19163e-02 -v_resistance 2.68122e-02 -h_capacitance 2.01525e-01 -v_capacitance 1.81767e-01

# wire delay at the slow corner, signal arcs above 20 ps within 10%: 27.7% of 36571 fitted, 7.9% with the kit figures
