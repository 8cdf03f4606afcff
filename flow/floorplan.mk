# The core is sized by flow/core_size.tcl from the synthesized area at this utilization.
export CORE_UTILIZATION = 47
export CORE_ASPECT_RATIO = 4
-include $(WORK_HOME)/core_size.mk

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Each macro's pin edge carries about 200 pins on M4, so the rows beside it stay clear for
# their wires. The outer edges sit on the core edge.
export MACRO_PLACE_HALO = 4.32 2.16
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 2.16

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
