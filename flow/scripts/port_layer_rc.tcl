# ----------------------------------------------------------------------
# port_layer_rc.tcl
# Layer parasitics with clock wires on M5
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, a mix of the lowest
# layers. Clock nets are routed from M4 up, so the tree is built and timed
# with M5's resistance and capacitance.
set_wire_rc -clock -layer M5
