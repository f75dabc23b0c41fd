# Wire parasitics for placement estimates

# Start from the platform's per-layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed, not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# Give the power mesh layers the extraction rules' resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
