# ============================================================================
# check_floorplan_bad.mk : flow settings off their targets
# ============================================================================
export FLOOR_UTILIZATION   = 40
export MAX_ROUTING_LAYER   = M8
