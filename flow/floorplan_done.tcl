# ============================================================================
# floorplan_done.tcl : clock root site, floorplan DEF and macro table
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock root site at the die's centre
# ----------------------------------------------------------------------------
# Placement keeps off the site until cts.tcl puts the root buffer there
set die    [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y >= [$box yMin] && $centre_y < [$box yMax]} {
        set root_row $row
    }
}
if {$root_row eq ""} {
    utl::error FLW 940 "No row holds the die's centre, so the clock root has no site there."
}
set root_width [[$db findMaster $::env(CLOCK_ROOT_CELL)] getWidth]
set site_width [[$root_row getSite] getWidth]
set box        [$root_row getBBox]
set root_x     [expr {[$box xMin] + (($centre_x - $root_width / 2 - [$box xMin]) / $site_width) * $site_width}]

# Taps may already stand at the centre: the nearest free site is taken
proc site_free {block x0 x1 y} {
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other yMin] == $y && [$other xMin] < $x1 && [$other xMax] > $x0} { return 0 }
    }
    return 1
}
foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
    set x [expr {$root_x + $shift * $site_width}]
    if {[site_free $block $x [expr {$x + $root_width}] [$box yMin]]} { set root_x $x; break }
}
odb::dbBlockage_create $block [expr {$root_x - 2 * $site_width}] [$box yMin] \
    [expr {$root_x + $root_width + 2 * $site_width}] [$box yMax]
puts [format "Clock root site at %.3f %.3f um, blocked" [expr {$root_x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

write_def $::env(RESULTS_DIR)/2_floorplan.def

# ----------------------------------------------------------------------------
# Macro table
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/2_macros.txt w]
puts $report [format "%-44s %-16s %-6s %9s %9s" instance master orient x_um y_um]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $report [format "%-44s %-16s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
# Every supply shape, macro pins included, must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS
