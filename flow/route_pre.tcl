# Setup margin of the repair on global-route parasitics
# Run r32 read setup at SS -10.5 ps (17 endpoints) on the global route's estimate after this repair, and -70.5 ps
# (411 endpoints, TNS -8.05 ns, -19.6 ps an endpoint) on the extraction of the same block once detailed routing
# had laid its wires. The repair here therefore aims 30 ps above zero, which covers the mean distance of the
# failing endpoints and half the distance at the worst; the repair stage on the extracted block takes the rest.
set ::env(SETUP_SLACK_MARGIN) 30

# Hold buffers
# ORFS's global-route stage repairs setup and hold in one call of repair_timing_helper, with no hook between
# them. The helper is replaced for this stage by a setup call that keeps every buffer and a hold call that
# takes only the hold buffers.
source $::env(FLOW_DIR)/hold.tcl
rename repair_timing_helper repair_timing_stock
proc repair_timing_helper {} {
  repair_timing_stock -setup
  hold_buffers_only repair_timing_stock -hold
}
