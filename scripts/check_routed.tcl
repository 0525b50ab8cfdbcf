# ============================================================================
# check_routed.tcl : no routed M7 shape on the core's reserved tracks
# ============================================================================
# Reads CHECK_ROUTED_DEF and CHECK_CONFIG, the flow settings. CHECK_CORRUPT
# may name a script that damages the routed block before the check.

proc give_up {message} {
    puts "FAIL check        $message"
    exit 2
}
foreach name {CHECK_ROUTED_DEF CHECK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach file [list $::env(CHECK_ROUTED_DEF) $::env(CHECK_CONFIG)] {
    if {![file readable $file]} { give_up "$file cannot be read" }
}

set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*(?:override\s+)?export\s+([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {M7_TRACK_PITCH M7_TRACK_OFFSET M7_RESERVED_PHASE MACRO_MASTERS} {
    if {![dict exists $settings $name]} { give_up "$name is missing from the flow settings" }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [dict get $settings MACRO_MASTERS] { read_lef $platform/lef/$macro.lef }
if {[catch {read_def $::env(CHECK_ROUTED_DEF)} message]} { give_up "$::env(CHECK_ROUTED_DEF): $message" }
if {[info exists ::env(CHECK_CORRUPT)]} { source $::env(CHECK_CORRUPT) }

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set m7      [[ord::get_db_tech] findLayer M7]
set pitch   [expr {round([dict get $settings M7_TRACK_PITCH] * $dbu)}]
set offset  [expr {round([dict get $settings M7_TRACK_OFFSET] * $dbu)}]
set phase   [dict get $settings M7_RESERVED_PHASE]
set half    [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]

# A shape must keep the layer's spacing to a wire on any reserved track
proc clashes {x0 x1} {
    global pitch offset phase half spacing
    set first [expr {($x0 - $offset - $half - $spacing) / $pitch}]
    set last  [expr {($x1 - $offset + $half + $spacing) / $pitch + 1}]
    for {set i $first} {$i <= $last} {incr i} {
        if {$i < 0 || $i % 3 != $phase} continue
        set centre [expr {$offset + $i * $pitch}]
        if {$x0 < $centre + $half + $spacing && $x1 > $centre - $half - $spacing} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# M7 wires and via pads of every routed net
# ----------------------------------------------------------------------------
set routed 0
set shapes 0
set clash  {}
if {[catch {
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m7} { lappend boxes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                lappend boxes [list [$shape xMin] [$shape xMax]]
            }
            foreach box $boxes {
                incr shapes
                lassign $box x0 x1
                if {[clashes [expr {$x0 - [$die xMin]}] [expr {$x1 - [$die xMin]}]]} {
                    lappend clash [format "%s at x %.3f" [$net getName] [expr {$x0 / double($dbu)}]]
                }
            }
        }
    }
}
} message]} { give_up "the trace of the wires stopped: $message" }

set ok [expr {$routed > 0 && [llength $clash] == 0}]
puts [format "%-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] m7-routes \
    [expr {[llength $clash] ? "[llength $clash] of $shapes M7 shapes of $routed routed nets near reserved tracks, such as [lindex $clash 0]" \
        : "$shapes M7 shapes of $routed routed nets, all clear of the reserved tracks"}]]
exit [expr {$ok ? 0 : 1}]
