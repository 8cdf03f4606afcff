# The platform's values stand for M1 and the vias, and this block's fitted wire capacitance for M2 to M7.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/estimate_rc.tcl

# Placement estimates average the fitted values of the lower layers, and the tree is routed on M5 and above.
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5
