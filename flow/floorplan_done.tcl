# ============================================================================
# floorplan_done.tcl : floorplan database as DEF, macro table
# ============================================================================
write_def $::env(RESULTS_DIR)/2_floorplan.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/2_macros.txt w]
puts $report [format "%-44s %-16s %-6s %9s %9s" instance master orient x_um y_um]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $report [format "%-44s %-16s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

# Every supply shape, macro pins included, must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS
