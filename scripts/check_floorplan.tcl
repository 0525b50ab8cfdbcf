# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of the placed block
# ============================================================================
# Reads CHECK_FLOORPLAN_DEF, CHECK_PLACED_DEF and CHECK_CONFIG, the flow
# settings (several files, the later ones winning). CHECK_CORRUPT may name a
# script that damages the placed block before the checks.

set failures 0
proc result {item ok detail} {
    global failures
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}
proc give_up {message} {
    puts "FAIL check        $message"
    exit 2
}

foreach name {CHECK_FLOORPLAN_DEF CHECK_PLACED_DEF CHECK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach file [list $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_PLACED_DEF) {*}$::env(CHECK_CONFIG)] {
    if {![file readable $file]} { give_up "$file cannot be read" }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings {}
foreach file $::env(CHECK_CONFIG) {
    set config [open $file]
    while {[gets $config line] >= 0} {
        if {[regexp {^\s*(?:override\s+)?export\s+([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} { give_up "$name is missing from the flow settings" }
    return [dict get $settings $name]
}

# ----------------------------------------------------------------------------
# Layout: the floorplan in a session of its own, then the placed block
# ----------------------------------------------------------------------------
if {![info exists ::env(CHECK_STAGE)]} {
    set status [catch {
        exec env CHECK_STAGE=floorplan [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
    } message options]
    if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        give_up "the floorplan session did not run: $message"
    }
    if {$status && [lindex [dict get $options -errorcode] 2] == 2} { exit 2 }
    set failures $status
    set stage placed
} else {
    set stage $::env(CHECK_STAGE)
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [setting MACRO_MASTERS] { read_lef $platform/lef/$macro.lef }
set def [expr {$stage eq "floorplan" ? $::env(CHECK_FLOORPLAN_DEF) : $::env(CHECK_PLACED_DEF)}]
if {[catch {read_def $def} message]} { give_up "$def: $message" }
if {$stage eq "placed" && [info exists ::env(CHECK_CORRUPT)]} { source $::env(CHECK_CORRUPT) }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}
if {[llength $macros] == 0 || [llength $cells] == 0} { give_up "the $stage DEF has no macros or no cells" }

# ----------------------------------------------------------------------------
# Utilization at the floorplan, spares counted at their share
# ----------------------------------------------------------------------------
proc area {insts} {
    set sum 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set sum [expr {$sum + [$master getWidth] * double([$master getHeight])}]
    }
    return $sum
}
set rows    [$block getRows]
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set core_y1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set core_area [expr {($core_x1 - $core_x0) * double($core_y1 - $core_y0)}]
if {$stage eq "floorplan"} {
    set spares [expr {1 + [setting SPARE_AREA_PCT] / 100.0 * [setting SPARE_AREA_GROWTH]}]
    set utilization [expr {100.0 * ([area $cells] * $spares + [area $macros]) / $core_area}]
    set target    [setting FLOOR_UTILIZATION]
    set tolerance [setting FLOOR_UTIL_TOLERANCE]
    result utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.2f%% of a %s x %s um core, target %s%% within %s" $utilization \
            [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] $target $tolerance]
} else {
    set utilization [expr {100.0 * ([area $cells] + [area $macros]) / $core_area}]
    puts [format "INFO utilization  %.2f%% after placement, with spares, scan and repair" $utilization]
}

# ----------------------------------------------------------------------------
# Macros: orientation and empty keep-outs
# ----------------------------------------------------------------------------
set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY R180 MX}} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
result orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "not N, FN, S or FS: [join $wrong {, }]" : "[llength $macros] macros in N, FN, S or FS"}]

set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set zones {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
set intruders {}
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1 macro
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders "[$inst getName] at $macro"
        }
    }
}
result keep-out [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside halos, such as [lindex $intruders 0]" \
        : "no cell within [setting MACRO_HALO] um of a macro"}]

# ----------------------------------------------------------------------------
# Routing layers and the core's M7 tracks
# ----------------------------------------------------------------------------
result layers [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"

set m7      [[ord::get_db_tech] findLayer M7]
set pitch   [expr {round([setting M7_TRACK_PITCH] * $dbu)}]
set offset  [expr {round([setting M7_TRACK_OFFSET] * $dbu)}]
set phase   [setting M7_RESERVED_PHASE]
set half    [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
proc reserved {x pitch offset phase} {
    expr {($x - $offset) % $pitch == 0 && (($x - $offset) / $pitch) % 3 == $phase}
}

set grid [$block findTrackGrid $m7]
set on_reserved 0
set track_count 0
if {$grid ne "NULL"} {
    foreach x [$grid getGridX] {
        incr track_count
        if {[reserved [expr {$x - [$die xMin]}] $pitch $offset $phase]} { incr on_reserved }
    }
}
result m7-tracks [expr {$track_count > 0 && $on_reserved == 0}] \
    "$track_count M7 tracks, $on_reserved of them on reserved tracks"

# A shape must keep the layer's spacing to a wire on any reserved track
proc clashes {x0 x1 pitch offset phase half spacing} {
    set first [expr {($x0 - $offset - $half - $spacing) / $pitch}]
    set last  [expr {($x1 - $offset + $half + $spacing) / $pitch + 1}]
    for {set i $first} {$i <= $last} {incr i} {
        if {$i < 0 || $i % 3 != $phase} continue
        set centre [expr {$offset + $i * $pitch}]
        if {$x0 < $centre + $half + $spacing && $x1 > $centre - $half - $spacing} { return 1 }
    }
    return 0
}
set shapes 0
set clash {}
# M7 spans of a wire or via, the via's own spans found once
set via_spans {}
proc m7_spans {box} {
    global via_spans
    if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} { return [list [list [$box xMin] [$box xMax]]] }
        return {}
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    if {![dict exists $via_spans $via]} {
        set spans {}
        foreach part [$via getBoxes] {
            if {[[$part getTechLayer] getName] eq "M7"} { lappend spans [list [$part xMin] [$part xMax]] }
        }
        dict set via_spans $via $spans
    }
    lassign [$box getViaXY] x
    lmap span [dict get $via_spans $via] { list [expr {$x + [lindex $span 0]}] [expr {$x + [lindex $span 1]}] }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            foreach span [m7_spans $box] {
                incr shapes
                lassign $span x0 x1
                if {[clashes [expr {$x0 - [$die xMin]}] [expr {$x1 - [$die xMin]}] $pitch $offset $phase $half $spacing]} {
                    lappend clash "[$net getName] at x [um $x0]"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            incr shapes
            if {[clashes [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}] $pitch $offset $phase $half $spacing]} {
                lappend clash "pin [$bterm getName]"
            }
        }
    }
}
result m7-shapes [expr {[llength $clash] == 0}] \
    [expr {[llength $clash] ? "[llength $clash] of $shapes M7 shapes near reserved tracks, such as [lindex $clash 0]" \
        : "$shapes M7 shapes, all clear of the reserved tracks"}]

if {$stage eq "floorplan"} { exit [expr {$failures ? 1 : 0}] }

# ----------------------------------------------------------------------------
# Ports on their edges
# ----------------------------------------------------------------------------
set edges {PINS_NORTH north PINS_SOUTH_WEST south-west PINS_SOUTH_EAST south-east PINS_WEST west PINS_EAST east}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    dict for {variable side} $edges {
        foreach pattern [setting $variable] {
            if {[string match $pattern $name]} { set edge $side }
        }
    }
    set pins [$bterm getBPins]
    if {$edge eq "" || [llength $pins] == 0} {
        lappend misplaced "$name (no edge or no pin)"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    switch $edge {
        north      { set ok [expr {[$box yMax] == [$die yMax]}] }
        west       { set ok [expr {[$box xMin] == [$die xMin]}] }
        east       { set ok [expr {[$box xMax] == [$die xMax]}] }
        south-west { set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $middle}] }
        south-east { set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $middle}] }
    }
    if {!$ok} { lappend misplaced "$name off the $edge edge" }
    incr counted
}
result ports [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] ports, such as [lindex $misplaced 0]" : "$counted ports on their edges"}]

# ----------------------------------------------------------------------------
# Scan chains: scan_in to scan_out through flops of one clock
# ----------------------------------------------------------------------------
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }

# Loads of a net through buffers and inverters
proc loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst] || [is_inverter $inst]} {
                    set out [$inst findITerm Y]
                    if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
                } else {
                    lappend found $iterm
                }
            }
        }
        set nets $next
    }
    return $found
}

proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[is_buffer $driver] || [is_inverter $driver]} {
            set iterm [$driver findITerm A]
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
        if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} { return $driver }
        set iterm [$driver findITerm A]
    }
    return ""
}

# A synchronizer's first stage takes an asynchronous reset pin or a flop of
# the other clock
proc first_stage {flop} {
    set source [data_source [$flop findITerm D]]
    if {$source eq ""} { return 0 }
    if {[string match *dbBTerm* $source]} { return [expr {[$source getName] in {rst_n presetn}}] }
    if {[$source findITerm CLK] eq "NULL"} { return 0 }
    expr {[clock_source [$source findITerm CLK]] ne [clock_source [$flop findITerm CLK]]}
}

set clock_of {}
foreach entry [setting SCAN_CHAIN_CLOCKS] {
    lassign [split $entry :] clock range
    lassign [split $range -] first last
    if {$last eq ""} { set last $first }
    for {set chain $first} {$chain <= $last} {incr chain} { dict set clock_of $chain $clock }
}

set broken {}
set lengths {}
set chained 0
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        lappend broken "chain $chain has no ports"
        continue
    }
    set expected [dict get $clock_of $chain]
    set net   [$input getNet]
    set count 0
    set seen  {}
    set fault ""
    while {1} {
        set next [lsearch -all -inline -not [loads $net] *NULL*]
        set scan_inputs [lmap term $next {
            if {[string match *dbITerm* $term] && [[$term getMTerm] getName] eq "SI"} { set term } else continue
        }]
        if {$output in $next && [llength $scan_inputs] == 0} {
            if {$count && [first_stage $flop]} { set fault "it ends on the synchronizer stage [$flop getName]" }
            break
        }
        if {[llength $scan_inputs] != 1} {
            set fault "[llength $scan_inputs] scan inputs after $count flops"
            break
        }
        set flop [[lindex $scan_inputs 0] getInst]
        if {[dict exists $seen [$flop getName]]} { set fault "a loop at [$flop getName]"; break }
        dict set seen [$flop getName] 1
        set clock [clock_source [$flop findITerm CLK]]
        if {$clock ne $expected} { set fault "[$flop getName] on '$clock'"; break }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { set fault "[$flop getName] drives nothing"; break }
        incr count
    }
    if {$fault eq "" && $count == 0} { set fault "no flops" }
    if {$fault ne ""} {
        lappend broken "chain $chain ($expected): $fault"
    } else {
        lappend lengths $count
        incr chained $count
    }
}
set flops 0
foreach inst $cells { if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr flops } }
result chains [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? "[llength $broken] broken, such as [lindex $broken 0]" \
        : "[setting SCAN_CHAINS] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $chained of $flops flops"}]

exit [expr {$failures ? 1 : 0}]
