# cells added by repair have no supply connections until the global rules run again
global_connect

# The detailed placement step reads the platform's RC before its report, so the report is written again on this
# block's RC.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_metrics 3 "detailed place" true false
