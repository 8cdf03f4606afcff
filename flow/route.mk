# routing
# After run r31's tree the global route ended its 30 iterations on 21 overflows in 17 tiles of the map read
# multiplexers (x = 50 to 60 um, y = 220 to 260 um), down from 98 tiles after 5. The route goes on from there, and
# the detailed router takes the rest.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Layer assignment by wire resistance took the spread placement of run r30a from -221.9 to -159.6 ps on
# global-route parasitics, still with no overflow.
export ENABLE_RESISTANCE_AWARE = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Long nets get their slew and timing repaired again on global-route parasitics, which took setup from -154 to
# -116 ps on the first pass's database.
export SKIP_INCREMENTAL_REPAIR = 0
