# setup repair on this block's RC
# The scan flop comes in one size, and repair_design buffers a heavy net only at a slew violation, so without
# this step the placed slack depends on where a net falls against the slew target. In run r41 one S1 source
# index flop drove 16.8 fF at a 266 ps slew, under the 272 ps target, and its paths lost 27 ps.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
