# ----------------------------------------------------------------------
# top_layer_rc.tcl
# Layer parasitics with the power layers M8 and M9
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power-grid
# analysis (PSM-0021) once the bump straps are there. The values are those
# of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed from M4 up, so the tree is built and timed with
# M5's resistance and capacitance in place of the platform's mix
set_wire_rc -clock -layer M5
