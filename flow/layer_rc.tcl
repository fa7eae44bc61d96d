# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5 (19 ohm/um) in place of the platform's
# 51 ohm/um blend, which overstates the tree's insertion delay
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, which the platform
# leaves out and without which the drop analysis stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
