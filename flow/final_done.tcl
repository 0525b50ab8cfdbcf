# ============================================================================
# final_done.tcl : timing on extracted wires at each corner
# ============================================================================
# The final report reads the SPEF once, for one corner. Each corner reads
# it again so that fast-corner hold sees the same wires.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing 6_final
report_design_area
