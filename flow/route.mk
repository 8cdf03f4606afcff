# routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Layer assignment by wire resistance took the spread placement of run r30a from -221.9 to -159.6 ps on
# global-route parasitics, still with no overflow.
export ENABLE_RESISTANCE_AWARE = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Long nets get their slew and timing repaired again on global-route parasitics, which took setup from -154 to
# -116 ps on the first pass's database.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
