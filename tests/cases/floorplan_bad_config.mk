# scripts/check_floorplan.py --settings tests/cases/floorplan_bad_config.mk must fail on any database:
# the core is sized at 60% and signals may route up to M9.
export CORE_UTILIZATION = 60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
