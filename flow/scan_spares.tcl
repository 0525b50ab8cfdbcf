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
# Legal spots in the rows, clear of taps, blockages and each other
# ----------------------------------------------------------------------------
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}
set row_at {}
foreach row [$block getRows] {
    dict lappend row_at [[$row getBBox] yMin] $row
}

proc free_at {taken y x0 x1} {
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} { return 0 }
    }
    return 1
}

# Row above a row that spans x0 to x1 with a site to spare
proc row_above {row_at box x0 x1 site} {
    if {![dict exists $row_at [$box yMax]]} { return "" }
    foreach row [dict get $row_at [$box yMax]] {
        set upper [$row getBBox]
        if {$x0 >= [$upper xMin] + $site && $x1 <= [$upper xMax] - $site} { return $row }
    }
    return ""
}

# A group takes the same span of two rows, one above the other
proc find_spot {x y} {
    upvar block block taken taken row_at row_at width width
    set best {}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        if {[$box dx] < $width + 2 * $site} continue
        set distance_y [expr {abs([$box yMax] - $y)}]
        if {$best ne "" && $distance_y > [lindex $best 0]} continue
        set start [expr {min(max($x - $width / 2.0, [$box xMin] + $site), [$box xMax] - $width - $site)}]
        set start [expr {[$box xMin] + round(($start - [$box xMin]) / double($site)) * $site}]
        foreach shift {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32} {
            set x0 [expr {$start + $shift * $site * 4}]
            set x1 [expr {$x0 + $width}]
            if {$x0 < [$box xMin] + $site || $x1 > [$box xMax] - $site} continue
            set upper [row_above $row_at $box $x0 $x1 $site]
            if {$upper eq ""} continue
            if {![free_at $taken [$box yMin] $x0 $x1] || ![free_at $taken [$box yMax] $x0 $x1]} continue
            set distance [expr {hypot($distance_y, $x0 + $width / 2.0 - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $upper $x0]
            }
            break
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Spots: grid nodes, then the die's farthest points, then area
# ----------------------------------------------------------------------------
# A group is split over two rows, so that it fits the tag and bank
# channels. The area target is met by more groups, each at the point
# farthest from the others.
set masters    [list $tie $flop {*}$logic]
set full_width 0
foreach master $masters { incr full_width [$master getWidth] }
set lower_cells {}
set upper_cells {}
set lower_width 0
foreach master $masters {
    if {$lower_width + [$master getWidth] <= $full_width / 2 || [llength $lower_cells] < 2} {
        lappend lower_cells $master
        incr lower_width [$master getWidth]
    } else {
        lappend upper_cells $master
    }
}
set width [expr {max($lower_width, $full_width - $lower_width)}]

set group_area [expr {$base_area + $logic_area}]
set target     [expr {$cell_area * $::env(SPARE_AREA_PCT) / 100.0 * $::env(SPARE_AREA_GROWTH)}]

# Points on a 1 um raster over the die, edges included, with the distance
# of each to the nearest group outline
set die    [$block getDieArea]
set points {}
for {set x [$die xMin]} {$x < [$die xMax] + $dbu} {incr x $dbu} {
    for {set y [$die yMin]} {$y < [$die yMax] + $dbu} {incr y $dbu} {
        lappend points [list [expr {min($x, [$die xMax])}] [expr {min($y, [$die yMax])}]]
    }
}
set nearest [lrepeat [llength $points] 1e18]

set spots {}
proc take_spot {x y} {
    upvar block block taken taken row_at row_at spots spots width width dbu dbu points points nearest nearest
    set spot [find_spot $x $y]
    if {$spot eq ""} { utl::error FLW 921 "No rows have room for a spare group near ([expr {$x / $dbu}], [expr {$y / $dbu}])." }
    lassign $spot distance row upper x0
    set y0 [[$row getBBox] yMin]
    set y1 [[$upper getBBox] yMax]
    set x1 [expr {$x0 + $width}]
    dict lappend taken $y0 [list $x0 $x1]
    dict lappend taken [[$upper getBBox] yMin] [list $x0 $x1]
    lappend spots [list $row $upper $x0]
    set nearest [lmap point $points distance $nearest {
        lassign $point px py
        set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
        set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
        expr {min($distance, hypot($dx, $dy))}
    }]
}
proc farthest {} {
    upvar points points nearest nearest
    set index [lindex [lsort -real -decreasing -indices $nearest] 0]
    list $index [lindex $nearest $index] {*}[lindex $points $index]
}
foreach node $nodes { take_spot {*}$node }

# A point that the nearest free spot leaves out of reach is set aside
set added  0
set beyond {}
while {$added < 300} {
    lassign [farthest] index distance x y
    if {$distance <= $reach} break
    take_spot $x $y
    if {[lindex $nearest $index] > $reach} {
        lappend beyond [list [lindex $nearest $index] $x $y]
        lset nearest $index 0
    }
    incr added
}
set reach_die [expr {[lindex [farthest] 1] / $dbu}]
foreach point $beyond { set reach_die [expr {max($reach_die, [lindex $point 0] / $dbu)}] }

# ----------------------------------------------------------------------------
# Which groups carry a flop
# ----------------------------------------------------------------------------
# A spare flop must hang on a clock leaf that already clocks working flops,
# and it serves an ECO only near logic that can change. A group carries one
# only where a clk register off the port paths lies within
# SPARE_FLOP_REACH, since the leaves of port registers take no spare flop.
# Along the east edge the nearest such leaf lay 100 to 137 um away (run r7).
source [file join [file dirname [info script]] port_registers.tcl]
set port_regs [port_registers]
set working {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [dict exists $port_regs [$inst getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
    lappend working [centre $inst]
}
set flop_reach [expr {$::env(SPARE_FLOP_REACH) * $dbu}]
proc carries_flop {spot} {
    upvar working working flop_reach flop_reach width width
    lassign $spot row upper x0
    set x [expr {$x0 + $width / 2.0}]
    set y [[$row getBBox] yMax]
    foreach point $working {
        if {abs([lindex $point 0] - $x) > $flop_reach || abs([lindex $point 1] - $y) > $flop_reach} continue
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $flop_reach} { return 1 }
    }
    return 0
}
set flop_area [area_of [list $flop] $dbu]
set spot_area 0.0
foreach spot $spots {
    set spot_area [expr {$spot_area + $group_area - $flop_area + [carries_flop $spot] * $flop_area}]
}

set topped 0
while {$spot_area < $target} {
    lassign [farthest] index distance x y
    take_spot $x $y
    set spot_area [expr {$spot_area + $group_area - $flop_area + [carries_flop [lindex $spots end]] * $flop_area}]
    incr topped
}

# ----------------------------------------------------------------------------
# Groups: a tie cell, one scan flop and one logic set
# ----------------------------------------------------------------------------
set groups [llength $spots]
set clock_net [port_net $block clk]
set group 0
set placed_area 0.0
set spare_flops {}
set flopless 0
foreach spot $spots {
    lassign $spot row upper x0
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    set with_flop [carries_flop $spot]
    if {!$with_flop} { incr flopless }
    set index 0
    foreach half [list $lower_cells $upper_cells] half_row [list $row $upper] {
        set x $x0
        foreach master $half {
            if {$master eq $flop && !$with_flop} {
                set x [expr {$x + [$master getWidth]}]
                incr index
                continue
            }
            set name [format "spare_%d_%s_%d" $group [lindex [split [$master getName] _] 0] $index]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$half_row getOrient]
            $inst setLocation $x [[$half_row getBBox] yMin]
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
    }
    incr group
}

set spare_pct [expr {100.0 * $placed_area / $cell_area}]
puts [format "Spares: %d groups, %d on a %dx%d grid of %.2f x %.2f um, doubled over %s, %d added for reach, %d for area" \
    $groups [llength $nodes] $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $dense_source $added $topped]
puts [format "Spares: %.1f um2, %.2f%% of %.1f um2 of cells now, sized for %.2f times that after repair" \
    $placed_area $spare_pct $cell_area $::env(SPARE_AREA_GROWTH)]
puts [format "Spares: every point of the die lies within %.2f um of a group" $reach_die]
puts [format "Spares: %d groups carry a flop, %d lie beyond %.0f um of a working clk register off the port paths" \
    [expr {$groups - $flopless}] $flopless $::env(SPARE_FLOP_REACH)]
foreach point [lrange [lsort -real -decreasing -index 0 $beyond] 0 4] {
    lassign $point distance x y
    puts [format "Spares: (%.1f, %.1f) lies %.2f um from the nearest group" [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}]]
}
if {$reach_die > $::env(SPARE_REACH)} {
    utl::warn FLW 923 [format "A point of the die lies %.2f um from the nearest spare group." $reach_die]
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

        # No chain may end on a synchronizer's first stage. Neither end is a
        # spare flop, which would then be a port register far from its leaf.
        set keep [expr {[llength $order] - 1}]
        while {$keep >= 0 && ([dict exists $first_stages [[lindex $order $keep] getName]]
                              || [string match spare_* [[lindex $order $keep] getName]])} { incr keep -1 }
        if {$keep >= 0} {
            set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
        }
        set lead 0
        while {$lead < [llength $order] - 1 && [string match spare_* [[lindex $order $lead] getName]]} { incr lead }
        if {$lead > 0} {
            set order [concat [list [lindex $order $lead]] [lreplace $order $lead $lead]]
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
