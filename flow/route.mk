# routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Timing is repaired once, after the clock tree. The second repair on global-route parasitics is left out because
# it did not fit the time of the first full pass.
export SKIP_INCREMENTAL_REPAIR = 1
