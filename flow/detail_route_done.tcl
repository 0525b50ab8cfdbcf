# ============================================================================
# detail_route_done.tcl : routed DEF and violation count
# ============================================================================
write_def $::env(RESULTS_DIR)/5_2_route.def

set markers 0
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc
puts "Detailed route: $markers violations left"
