# ============================================================================
# check_spares.tcl : spare cell area, reach, clocks and scan
# ============================================================================

set lines    {}
set failures 0
set checks   0
proc emit {line} {
    global lines
    puts $line
    lappend lines $line
}
proc figure {key value} { emit "FIGURE spares.$key $value" }
proc result {ok text} {
    global failures checks
    incr checks
    emit "[expr {$ok ? "PASS" : "FAIL"}] spares $text"
    if {!$ok} { incr failures }
}
proc finish {} {
    global lines failures checks
    if {$checks == 0} { result 0 "no check was made" }
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set out [open $::env(CHECK_REPORT) w]
    puts $out [join $lines \n]
    close $out
    exit [expr {$failures ? 1 : 0}]
}
proc give_up {text} {
    result 0 $text
    finish
}

if {![info exists ::env(CHECK_REPORT)]} {
    puts "FAIL spares CHECK_REPORT is not set"
    exit 2
}
foreach name {CHECK_DEF CHECK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
emit "INFO spares layout $::env(CHECK_DEF)"
foreach file [list $::env(CHECK_DEF) {*}$::env(CHECK_CONFIG)] {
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
foreach name {SPARE_AREA_PCT SPARE_REACH MACRO_MASTERS} {
    if {![dict exists $settings $name]} { give_up "$name is missing from the flow settings" }
}
set area_target [dict get $settings SPARE_AREA_PCT]
set reach       [dict get $settings SPARE_REACH]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [dict get $settings MACRO_MASTERS] { read_lef $platform/lef/$macro.lef }
if {[catch {read_def $::env(CHECK_DEF)} message]} { give_up "$::env(CHECK_DEF): $message" }
if {[info exists ::env(CHECK_CORRUPT)]} { source $::env(CHECK_CORRUPT) }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set macros    {}
set groups    {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        lappend macros [$inst getBBox]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    } elseif {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[dict size $groups] == 0 || $cell_area == 0} { give_up "the layout holds no spare group or no cell" }

# ----------------------------------------------------------------------------
# Area against the other standard cells
# ----------------------------------------------------------------------------
set spare_pct [expr {100.0 * $spare_area / $cell_area}]
figure groups [dict size $groups]
figure area_pct [format %.2f $spare_pct]
result [expr {$spare_pct >= $area_target}] \
    [format "%.1f um2 of spares, %.2f%% of %.1f um2 of cells, target %s%%" $spare_area $spare_pct $cell_area $area_target]

# ----------------------------------------------------------------------------
# Reach: distance from each point of the die to the nearest group outline
# ----------------------------------------------------------------------------
set outlines {}
dict for {group members} $groups {
    set boxes [lmap inst $members { $inst getBBox }]
    lappend outlines [list \
        [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}
set rows [lmap row [$block getRows] { $row getBBox }]
proc on_row {x y} {
    global rows
    foreach box $rows {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}
proc over_macro {x y} {
    global macros
    foreach box $macros {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# Points on a 1 um raster, die edges included
set step [expr {$dbu}]
set worst_any   {-1 0 0}
set worst_cells {-1 0 0}
set worst_rows  {-1 0 0}
for {set x [$die xMin]} {$x <= [$die xMax] + $step - 1} {incr x $step} {
    set px [expr {min($x, [$die xMax])}]
    for {set y [$die yMin]} {$y <= [$die yMax] + $step - 1} {incr y $step} {
        set py [expr {min($y, [$die yMax])}]
        set nearest 1e18
        foreach outline $outlines {
            lassign $outline x0 y0 x1 y1
            set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
            set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
            set squared [expr {double($dx) * $dx + double($dy) * $dy}]
            if {$squared < $nearest} { set nearest $squared }
        }
        if {$nearest > [lindex $worst_any 0]} { set worst_any [list $nearest $px $py] }
        if {$nearest > [lindex $worst_cells 0] && ![over_macro $px $py]} { set worst_cells [list $nearest $px $py] }
        if {$nearest > [lindex $worst_rows 0] && [on_row $px $py]} { set worst_rows [list $nearest $px $py] }
    }
}
proc describe {worst} {
    global dbu
    lassign $worst squared x y
    format "%.2f um at (%.1f, %.1f)%s" [expr {sqrt($squared) / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {[over_macro $x $y] ? " over a macro" : ([on_row $x $y] ? " on a row" : " off the rows")}]
}
set reach_any   [expr {sqrt([lindex $worst_any 0]) / $dbu}]
set reach_cells [expr {sqrt([lindex $worst_cells 0]) / $dbu}]
set reach_rows  [expr {sqrt([lindex $worst_rows 0]) / $dbu}]
figure reach_um [format %.2f $reach_any]
figure reach_off_macros_um [format %.2f $reach_cells]
figure reach_rows_um [format %.2f $reach_rows]
emit "INFO spares farthest point off the macros: [describe $worst_cells]"
emit "INFO spares farthest point on a row: [describe $worst_rows]"
result [expr {$reach_any <= $reach}] "farthest point of the die from a group: [describe $worst_any], limit $reach um"

# ----------------------------------------------------------------------------
# Spare flops on clock leaves and on the scan chains
# ----------------------------------------------------------------------------
proc passes {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[passes $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Cell or port that drives a net, through buffers and inverters
proc data_driver {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { return $driver }
        if {![passes [$driver getInst]]} { return $driver }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Scan inputs and output ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[passes $inst]} {
                    set out [$inst findITerm Y]
                    if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                }
            }
        }
        set nets $next
    }
    return $found
}

set flops     0
set off_leaf  {}
set off_chain {}
dict for {group members} $groups {
    foreach inst $members {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        incr flops
        set name [$inst getName]

        # A leaf also clocks working flops, and leads back to a clock port
        set clock [[$inst findITerm CLK] getNet]
        set shared 0
        if {$clock ne "NULL"} {
            foreach iterm [$clock getITerms] {
                set other [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$other getName]]
                    && [regexp {^(SDF|DFF)} [[$other getMaster] getName]]} { set shared 1; break }
            }
        }
        if {$clock eq "NULL" || [source_port $clock] ni {clk pclk} || !$shared} {
            lappend off_leaf $name
        }

        set in_net  [[$inst findITerm SI] getNet]
        set out_net [[$inst findITerm QN] getNet]
        set enable  [[$inst findITerm SE] getNet]
        set source  [expr {$in_net eq "NULL" ? "" : [data_driver $in_net]}]
        set fed [expr {$source ne "" && ([string match *dbBTerm* $source]
            ? [string match scan_in* [$source getName]] : [[$source getMTerm] getName] eq "QN")}]
        set drives [expr {$out_net ne "NULL" && [llength [scan_loads $out_net]] == 1}]
        set shifts [expr {$enable ne "NULL" && [source_port $enable] eq "scan_en"}]
        if {!($fed && $drives && $shifts)} { lappend off_chain $name }
    }
}
figure flops $flops
figure flops_off_clock_leaves [llength $off_leaf]
figure flops_off_chains [llength $off_chain]
result [expr {$flops > 0 && [llength $off_leaf] == 0}] [expr {[llength $off_leaf] \
    ? "[llength $off_leaf] of $flops spare flops off the clock leaves, such as [lindex $off_leaf 0]" \
    : "$flops spare flops on clock leaves that also clock working flops"}]
result [expr {$flops > 0 && [llength $off_chain] == 0}] [expr {[llength $off_chain] \
    ? "[llength $off_chain] of $flops spare flops off the scan chains, such as [lindex $off_chain 0]" \
    : "$flops spare flops between scan stages, shifting on scan_en"}]
finish
