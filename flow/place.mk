# scan chains stitched on the first placement, before the pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_skip_io.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.08

# global placement
# The target density is 0.52 against a lower bound of 0.46. At 0.57 and 0.66 the placer packed the middle of
# the strip between the two maps and left the corners empty, and the global route overflowed there. At 0.52 the
# map read multiplexers still met between the two maps, and the placed database of run r31 ended its global route
# on 30 overflows there. With the routability mode, which inflates the cells under the congestion estimate, run
# r32 routed the placed database globally with none (48.8% of the resources).
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# setup repair after the resizer, before the detailed placement
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# detailed placement
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# slew repair, here and in every later stage
# Run r16 had 34 pins up to 369 ps on its extraction against the 320 ps limit, 15% over, where the estimate had
# met it. Repair aims 15% under the limit.
export SLEW_MARGIN = 15
