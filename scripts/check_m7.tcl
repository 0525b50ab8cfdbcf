# ============================================================================
# check_m7.tcl : M7 shapes clear of the core's reserved tracks
# ============================================================================

set lines    {}
set failures 0
set checks   0
proc emit {line} {
    global lines
    puts $line
    lappend lines $line
}
proc figure {key value} { emit "FIGURE m7_tracks.$key $value" }
proc result {ok text} {
    global failures checks
    incr checks
    emit "[expr {$ok ? "PASS" : "FAIL"}] m7_tracks $text"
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
    puts "FAIL m7_tracks CHECK_REPORT is not set"
    exit 2
}
foreach name {CHECK_DEF CHECK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
emit "INFO m7_tracks layout $::env(CHECK_DEF)"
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
foreach name {M7_TRACK_OFFSET M7_TRACK_PITCH M7_RESERVED_PHASE MACRO_MASTERS} {
    if {![dict exists $settings $name]} { give_up "$name is missing from the flow settings" }
}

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
set m7    [[ord::get_db_tech] findLayer M7]
set pitch  [expr {round([dict get $settings M7_TRACK_PITCH] * $dbu)}]
set offset [expr {round([dict get $settings M7_TRACK_OFFSET] * $dbu)}]
set phase  [dict get $settings M7_RESERVED_PHASE]
set half   [expr {[$m7 getWidth] / 2}]

# A shape clashes when it reaches into the footprint of a minimum-width
# wire centred on a reserved track. Track i lies at offset + i * pitch from
# the die's west edge.
proc clashes {x0 x1} {
    global pitch offset phase half die
    set x0 [expr {$x0 - [$die xMin]}]
    set x1 [expr {$x1 - [$die xMin]}]
    set first [expr {max(0, ($x0 - $offset - $half) / $pitch - 1)}]
    set last  [expr {($x1 - $offset + $half) / $pitch + 1}]
    for {set i $first} {$i <= $last} {incr i} {
        if {$i % 3 != $phase} continue
        set centre [expr {$offset + $i * $pitch}]
        if {$x0 < $centre + $half && $x1 > $centre - $half} { return 1 }
    }
    return 0
}

set counts {wires 0 vias 0 special 0 pins 0}
set clash  {}
proc judge {kind x0 x1 where} {
    global counts clash dbu
    dict incr counts $kind
    if {[clashes $x0 $x1]} {
        lappend clash "$kind of $where at x [format %.3f [expr {$x0 / double($dbu)}]]"
    }
}

# ----------------------------------------------------------------------------
# Signal and clock wires, with the M7 part of each via
# ----------------------------------------------------------------------------
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set x [lindex [$shape getViaXY] 0]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m7} {
                        judge vias [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] [$net getName]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                judge wires [$shape xMin] [$shape xMax] [$net getName]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Supply shapes and pins
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                lassign [$box getViaXY] x
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] eq $m7} {
                        judge special [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}] [$net getName]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                judge special [$box xMin] [$box xMax] [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} { judge pins [$box xMin] [$box xMax] "pin [$bterm getName]" }
        }
    }
}

set total 0
dict for {kind count} $counts {
    figure $kind $count
    incr total $count
}
figure routed_nets $routed
figure clashes [llength $clash]
if {$routed == 0} { emit "INFO m7_tracks the layout has no routed wires, so only supply shapes and pins are seen" }
result [expr {[llength $clash] == 0}] [expr {[llength $clash] \
    ? "[llength $clash] of $total M7 shapes on reserved tracks, such as [lindex $clash 0]" \
    : "$total M7 shapes, none on a reserved track"}]
finish
