# ============================================================================
# global_route_done.tcl : route again after repair, DEF, timing
# ============================================================================
# The repair's hold buffers are routed incrementally, which leaves tens of
# edges over in the south band. One more full route with the stage's rounds
# clears them before the guides go to the detailed router.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_reroute.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

write_def $::env(RESULTS_DIR)/5_1_grt.def
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing 5_1_grt
report_design_area
