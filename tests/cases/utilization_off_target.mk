# ============================================================================
# utilization_off_target.mk : floorplan target that the block misses
# ============================================================================
export FLOOR_UTILIZATION   = 40
