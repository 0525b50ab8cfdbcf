# ============================================================================
# scan_spares.tcl : spare cell groups and scan chains by location
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Source port of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Port or instance that drives a data pin, through buffers and inverters
proc data_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
        set iterm [$driver findITerm A]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 920 "Port $name is missing." }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A tie cell, or a buffer fed by one, that drove a port and drives nothing now
proc remove_tie_off {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![[lindex [$net getITerms] 0] isOutputSignal]} break
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc is_scan_flop {inst} { regexp {^SDF[HL]x} [[$inst getMaster] getName] }

# ============================================================================
# Spare cell groups
# ============================================================================
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set vt         [string index [lindex $::env(ASAP7_USE_VT) 0] 0]
set flop       [$db findMaster $::env(SPARE_FLOP)_ASAP7_75t_$vt]
set tie        [$db findMaster TIELOx1_ASAP7_75t_$vt]
set logic      [lmap cell $::env(SPARE_LOGIC) { $db findMaster ${cell}_ASAP7_75t_$vt }]
proc area_of {masters dbu} {
    set sum 0.0
    foreach master $masters { set sum [expr {$sum + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] }
    return $sum
}
set base_area  [area_of [list $flop $tie] $dbu]
set logic_area [area_of $logic $dbu]

# ----------------------------------------------------------------------------
# Grid: square cells whose corners lie within reach of a node
# ----------------------------------------------------------------------------
set reach    [expr {$::env(SPARE_REACH) * $dbu}]
set columns  [expr {int(ceil([$core dx] / ($reach * sqrt(2))))}]
set rows     [expr {int(ceil([$core dy] / ($reach * sqrt(2))))}]
set step_x   [expr {[$core dx] / double($columns)}]
set step_y   [expr {[$core dy] / double($rows)}]

set nodes {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        lappend nodes [list [expr {[$core xMin] + ($i + 0.5) * $step_x}] [expr {[$core yMin] + ($j + 0.5) * $step_y}]]
    }
}

# The grid is doubled over the arbiter, which B0 rewires, by nodes at the
# corners of the grid cells there.
set arbiter {}
foreach inst [$block getInsts] {
    if {[regexp $::env(SPARE_DENSE_PATTERN) [$inst getName]]} { lappend arbiter [centre $inst] }
}
if {[llength $arbiter] >= 10} {
    set xs [lsort -real [lmap point $arbiter { lindex $point 0 }]]
    set ys [lsort -real [lmap point $arbiter { lindex $point 1 }]]
    set dense [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
    set dense_source "arbiter cells"
} else {
    # Above the bank row's centre, where the floorplan puts the arbiter
    set bank_top [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
        }
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set dense [list [expr {$middle - 2 * $step_x}] $bank_top [expr {$middle + 2 * $step_x}] [expr {$bank_top + 2 * $step_y}]]
    set dense_source "the region above the bank row's centre"
}
lassign $dense dense_x0 dense_y0 dense_x1 dense_y1
for {set i 0} {$i <= $columns} {incr i} {
    for {set j 0} {$j <= $rows} {incr j} {
        set x [expr {[$core xMin] + $i * $step_x}]
        set y [expr {[$core yMin] + $j * $step_y}]
        if {$x < $dense_x0 - $step_x / 2 || $x > $dense_x1 + $step_x / 2} continue
        if {$y < $dense_y0 - $step_y / 2 || $y > $dense_y1 + $step_y / 2} continue
        set x [expr {min(max($x, [$core xMin] + $step_x / 4), [$core xMax] - $step_x / 4)}]
        set y [expr {min(max($y, [$core yMin] + $step_y / 4), [$core yMax] - $step_y / 4)}]
        lappend nodes [list $x $y]
    }
}

# ----------------------------------------------------------------------------
# Legal spots in the rows, clear of taps and of each other
# ----------------------------------------------------------------------------
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {taken y x0 x1} {
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} { return 0 }
    }
    return 1
}

proc find_spot {block taken x y width} {
    set best {}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        if {[$box dx] < $width + 4 * $site} continue
        set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$best ne "" && $distance_y > [lindex $best 0]} continue
        set start [expr {min(max($x - $width / 2.0, [$box xMin] + $site), [$box xMax] - $width - $site)}]
        set start [expr {[$box xMin] + round(($start - [$box xMin]) / double($site)) * $site}]
        foreach shift {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32} {
            set x0 [expr {$start + $shift * $site * 6}]
            set x1 [expr {$x0 + $width}]
            if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
            if {![free_at $taken [$box yMin] $x0 $x1]} continue
            set distance [expr {hypot($distance_y, $x0 + $width / 2.0 - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $x0]
            }
            break
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Spots for the grid nodes, then for any row point still out of reach
# ----------------------------------------------------------------------------
set target  [expr {$cell_area * $::env(SPARE_AREA_PCT) / 100.0}]
set nominal [expr {max(1, int(ceil(($target / [llength $nodes] - $base_area) / $logic_area)))}]
set width   [expr {[$tie getWidth] + [$flop getWidth]}]
foreach master $logic { incr width [expr {$nominal * [$master getWidth]}] }

set spots {}
proc take_spot {x y} {
    upvar block block taken taken spots spots width width dbu dbu
    set spot [find_spot $block $taken $x $y $width]
    if {$spot eq ""} { utl::error FLW 921 "No row has room for a spare group near ([expr {$x / $dbu}], [expr {$y / $dbu}])." }
    lassign $spot distance row x0
    set y0 [[$row getBBox] yMin]
    dict lappend taken $y0 [list $x0 [expr {$x0 + $width}]]
    lappend spots [list $row $x0 [expr {$x0 + $width / 2.0}] [expr {$y0 + [[$row getSite] getHeight] / 2.0}]]
}
foreach node $nodes { take_spot {*}$node }

# Points on a 2 um raster: those on a row, where a spare can be wired in,
# and the rest (macros, halos and the gaps between macros)
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set points {}
set over_macros {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x [expr {2 * $dbu}]} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y [expr {2 * $dbu}]} {
        set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        set on_row 0
        if {[dict exists $segments $row_y]} {
            foreach span [dict get $segments $row_y] {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set on_row 1 }
            }
        }
        if {$on_row} { lappend points [list $x $y] } else { lappend over_macros [list $x $y] }
    }
}
proc farthest {points spots} {
    set worst {0 0 0}
    foreach point $points {
        lassign $point x y
        set nearest 1e12
        foreach spot $spots {
            set distance [expr {hypot($x - [lindex $spot 2], $y - [lindex $spot 3])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
    return $worst
}
set added 0
while {1} {
    lassign [farthest $points $spots] distance x y
    if {$distance <= $reach || $added >= 100} break
    take_spot $x $y
    incr added
}
set reach_rows   [expr {[lindex [farthest $points $spots] 0] / $dbu}]
set reach_macros [expr {[lindex [farthest $over_macros $spots] 0] / $dbu}]

# ----------------------------------------------------------------------------
# Groups: a tie cell, one scan flop and the logic sets
# ----------------------------------------------------------------------------
set groups [llength $spots]
set sets   [expr {max($groups, int(ceil(($target - $groups * $base_area) / $logic_area)))}]
set clock_net [port_net $block clk]
set group 0
set placed_area 0.0
set spare_flops {}
foreach spot $spots {
    lassign $spot row x
    set y [[$row getBBox] yMin]
    set count [expr {min($nominal, $sets / $groups + ($group < $sets % $groups ? 1 : 0))}]
    set masters [list $tie $flop]
    for {set k 0} {$k < $count} {incr k} { lappend masters {*}$logic }

    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    set index 0
    foreach master $masters {
        set name [format "spare_%d_%s_%d" $group [lindex [split [$master getName] _] 0] $index]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]
        set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr index
        if {$master eq $tie} {
            [$inst findITerm L] connect $tie_net
            $inst setDoNotTouch 1
        } elseif {$master eq $flop} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm D] connect $tie_net
            lappend spare_flops $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setDoNotTouch 1
        }
    }
    incr group
}

set spare_pct [expr {100.0 * $placed_area / $cell_area}]
puts [format "Spares: %d groups, %d on a %dx%d grid of %.2f x %.2f um, doubled over %s, %d added for reach" \
    $groups [llength $nodes] $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $dense_source $added]
puts [format "Spares: %d logic sets, %.1f um2, %.2f%% of %.1f um2 of cells" $sets $placed_area $spare_pct $cell_area]
puts [format "Spares: every row point lies within %.2f um of a group, every point over a macro within %.2f um" \
    $reach_rows $reach_macros]
if {$reach_rows > $::env(SPARE_REACH)} {
    utl::warn FLW 923 [format "A row point lies %.2f um from the nearest spare group." $reach_rows]
}
if {$spare_pct < $::env(SPARE_AREA_PCT)} {
    utl::warn FLW 924 [format "Spares take %.2f%% of the cell area, less than %s%%." $spare_pct $::env(SPARE_AREA_PCT)]
}

# ============================================================================
# Scan chains, stitched by location
# ============================================================================
set chain_clocks {}
foreach entry $::env(SCAN_CHAIN_CLOCKS) {
    lassign [split $entry :] clock range
    lassign [split $range -] first last
    if {$last eq ""} { set last $first }
    dict set chain_clocks $clock [list $first $last]
}

# Flops by clock, and the first stages of synchronizers
set flops {}
set first_stages {}
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_clocks $clock]} {
        utl::error FLW 922 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
    dict lappend flops $clock $inst
    dict set domains [$inst getName] $clock
}
foreach inst [concat {*}[dict values $flops]] {
    set source [data_source [$inst findITerm D]]
    if {[string match *dbBTerm* $source]} {
        if {[$source getName] in {rst_n presetn}} { dict set first_stages [$inst getName] 1 }
    } elseif {$source ne "" && [dict exists $domains [$source getName]]
              && [dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]} {
        dict set first_stages [$inst getName] 1
    }
}

proc by_y {a b} { expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]} }
proc by_x {a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }

# Chains run west from their input and back east to their output, each over
# a band of the core that holds an equal share of the domain's flops.
proc serpentine {members} {
    set members [lsort -command by_y $members]
    set half    [expr {[llength $members] / 2}]
    set upper   [lsort -decreasing -command by_x [lrange $members $half end]]
    set lower   [lsort -increasing -command by_x [lrange $members 0 [expr {$half - 1}]]]
    concat $upper $lower
}

set scan_enable [port_net $block scan_en]
set chain_report {}
dict for {clock range} $chain_clocks {
    lassign $range first last
    set chains  [expr {$last - $first + 1}]
    set members [lsort -command by_y [dict get $flops $clock]]

    # Bands in the order of the chain inputs along the east edge
    set inputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
        lappend inputs [list $chain [[$pin getBBox] yMin]]
    }
    set inputs [lsort -integer -index 1 $inputs]

    set total [llength $members]
    for {set band 0} {$band < $chains} {incr band} {
        set chain [lindex $inputs $band 0]
        set from  [expr {$band * $total / $chains}]
        set to    [expr {($band + 1) * $total / $chains - 1}]
        set order [serpentine [lrange $members $from $to]]

        # No chain may end on a synchronizer's first stage
        set keep [expr {[llength $order] - 1}]
        while {$keep >= 0 && [dict exists $first_stages [[lindex $order $keep] getName]]} { incr keep -1 }
        if {$keep >= 0} {
            set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
        }

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_q]
                [$inst findITerm QN] connect $previous
            }
        }

        # The output port leaves its tie-off for the chain's last flop
        set output [$block findBTerm "scan_out\[$chain\]"]
        set old [$output getNet]
        $output disconnect
        $output connect $previous
        if {$old ne "NULL"} { remove_tie_off $old }
        lappend chain_report [list $chain $clock [llength $order]]
    }
}

foreach entry [lsort -integer -index 0 $chain_report] {
    puts [format "Scan chain %2d on %-4s %5d flops" {*}$entry]
}
puts "Scan: [llength $spare_flops] spare flops joined the chains, [dict size $first_stages] synchronizer first stages kept off chain ends"
