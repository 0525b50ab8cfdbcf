# ============================================================================
# outline.tcl : die and core size from the netlist's cell area
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cell area with the scan flops it will carry
proc scan_twin {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_([RL])$} $name -> vt]} {
        return SDFHx4_ASAP7_75t_$vt
    }
    return $name
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} { set master $twin }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core at the target utilization, spares included
set spare_area [expr {$cell_area * $::env(SPARE_AREA_PCT) / 100.0 * $::env(SPARE_AREA_GROWTH)}]
set core_area  [expr {($cell_area + $spare_area + $macro_area) * 100.0 / $::env(FLOOR_UTILIZATION)}]
set width      [expr {sqrt($core_area * $::env(FLOOR_ASPECT))}]
set height     [expr {$width / $::env(FLOOR_ASPECT)}]

proc snap {value grid} { expr {round($value / $grid) * $grid} }
set width  [snap $width  $::env(FLOOR_WIDTH_GRID)]
set height [snap $height $::env(FLOOR_HEIGHT_GRID)]

# A configuration that names a core size keeps that outline, and the
# utilization below then tells how near the target the netlist comes
if {[info exists ::env(FLOOR_CORE_SIZE)] && [llength $::env(FLOOR_CORE_SIZE)] == 2} {
    lassign $::env(FLOOR_CORE_SIZE) width height
}
set space  $::env(FLOOR_CORE_SPACE)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $space $space [expr {$space + $width}] [expr {$space + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $space + $width}] [expr {2 * $space + $height}]]

# Outline record
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($width * $height)}]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach {label value} [list \
        "cell area um2"        [format %.1f $cell_area] \
        "spare area um2"       [format %.1f $spare_area] \
        "macro area um2"       [format %.1f $macro_area] \
        "core um"              [format "%.3f x %.3f" $width $height] \
        "die um"               [format "%.3f x %.3f" [expr {2 * $space + $width}] [expr {2 * $space + $height}]] \
        "utilization pct"      [format %.2f $utilization]] {
    puts $report [format "%-22s %s" $label $value]
    puts [format "Outline: %-22s %s" $label $value]
}
close $report
