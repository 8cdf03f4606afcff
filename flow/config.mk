ifndef FLOW_ROOT
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
export FLOW_ROOT
export FLOW_DIR = $(FLOW_ROOT)/flow

# design
export DESIGN_NAME = garda_ren
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
export SDC_FILE = $(FLOW_ROOT)/constraints/garda_ren_func.sdc

# register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# pre-route RC, fitted to this block's extraction by scripts/correlate_rc
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_parasitics.tcl

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cell lists and Vt written from the kit by flow/setup.tcl
-include $(WORK_HOME)/setup.mk

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
