# Layer parasitics: the platform's, plus M8 and M9 for the power grid

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are planned on M5, not on the platform's average layer.
set_wire_rc -clock -layer M5
