# ============================================================================
# global_route_done.tcl : global route DEF, timing and overflow
# ============================================================================
write_def $::env(RESULTS_DIR)/5_1_grt.def
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing 5_1_grt
report_design_area
