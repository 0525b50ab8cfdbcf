# ============================================================================
# clock_report.tcl : clock insertion delay and skew at each corner
# ============================================================================
# Reads CLOCK_REPORT_DEF and CLOCK_REPORT_SDC. CLOCK_REPORT_CORRUPT may name
# a script that damages the block before it is timed. Each corner is timed
# in a session of its own, so that no corner's latency mixes with another's.

set limit 30.0
set corners {slow SS fast FF}

proc give_up {message} {
    puts "FAIL check          $message"
    exit 2
}

foreach name {CLOCK_REPORT_DEF CLOCK_REPORT_SDC FLOW_HOME} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach file [list $::env(CLOCK_REPORT_DEF) $::env(CLOCK_REPORT_SDC)] {
    if {![file readable $file]} { give_up "$file cannot be read" }
}

# ----------------------------------------------------------------------------
# One session for each corner
# ----------------------------------------------------------------------------
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
    set failures 0
    foreach {corner library} $corners {
        set status [catch {
            exec env CLOCK_REPORT_CORNER=$corner [info nameofexecutable] -no_init -no_splash -exit [info script] \
                >@ stdout 2>@ stderr
        } message options]
        if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
            give_up "the $corner session did not run: $message"
        }
        if {$status} {
            set code [lindex [dict get $options -errorcode] 2]
            if {$code != 1} { puts "FAIL check          the $corner session ended with $code"; exit 2 }
            incr failures
        }
    }
    exit [expr {$failures ? 1 : 0}]
}

set corner  $::env(CLOCK_REPORT_CORNER)
set library [dict get $corners $corner]

# ----------------------------------------------------------------------------
# Layout, libraries and constraints
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_masters {fakeram_256x128 fakeram7_256x34}
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }

# The cells' libraries come first, because the first sets the units
foreach vt {RVT LVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${library}_nldm_2*]]
        if {![llength $files]} { give_up "no $family $vt library at $library" }
        read_liberty [lindex $files 0]
    }
}
foreach macro $macro_masters { read_liberty $platform/lib/NLDM/$macro.lib }

if {[catch {read_def $::env(CLOCK_REPORT_DEF)} message]} { give_up "$::env(CLOCK_REPORT_DEF): $message" }
if {[info exists ::env(CLOCK_REPORT_CORRUPT)] && [catch {source $::env(CLOCK_REPORT_CORRUPT)} message]} {
    give_up "$::env(CLOCK_REPORT_CORRUPT): $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_REPORT_SDC)} message]} { give_up "$::env(CLOCK_REPORT_SDC): $message" }
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
source $platform/setRC.tcl
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set wires "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated"
}

# ----------------------------------------------------------------------------
# Clock networks, traced from each clock port
# ----------------------------------------------------------------------------
proc kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] eq "BLOCK"} { return macro }
    if {[string match ICG* $name]} { return gate }
    if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
    if {[$master isSequential]} { return register }
    return other
}

# {buffers N gates N direct N sinks {pin kind}}
proc trace_clock {port} {
    set buffers 0
    set gates   0
    set direct  0
    set sinks   {}
    set queue   [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            switch [kind $inst] {
                buffer - gate {
                    if {[kind $inst] eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
                    if {[kind $inst] eq "buffer"} { incr buffers } else { incr gates }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet] [expr {$depth + 1}]
                        }
                    }
                }
                register - macro {
                    if {$depth == 0} { incr direct }
                    lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" [kind $inst] [$inst getName]]
                }
            }
        }
    }
    return [list buffers $buffers gates $gates direct $direct sinks $sinks]
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
if {[catch {
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
# Port registers stand beside their pins: traced through buffers and
# inverters only, forward from inputs and back from outputs
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Scan outputs shift at 100 MHz and carry no port budget, like scan inputs
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} continue
    if {[string match scan_out* [$bterm getName]]} continue
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
            if {[$bterm getIoType] ne "INPUT" && ![$iterm isOutputSignal]} continue
            if {[kind $inst] eq "register"} {
                # Data pins only, so that scan enable and scan inputs count for nothing
                if {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "D"} continue
                dict set port_registers [$inst getName] 1
            } elseif {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    set forward [expr {[$bterm getIoType] eq "INPUT"}]
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Arrivals, midway between early and late
# ----------------------------------------------------------------------------
proc arrival {name} {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    set count [llength $values]
    if {!$count} { return [list 0 0 0 0] }
    list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]
}

set failures 0
proc result {item ok detail} {
    global failures corner
    puts [format "%-4s %-14s %-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $corner $detail]
    if {!$ok} { incr failures }
}

puts ""
puts "Clock arrival at the $corner corner ($library libraries, $wires wires), ps"
puts [format "%-6s %-16s %6s %9s %9s %9s %9s %12s" clock group pins min mean max skew "worst off"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set tree [trace_clock $port]

    set groups {registers {} "port registers" {} macros {}}
    set unknown 0
    foreach sink [dict get $tree sinks] {
        lassign $sink pin type inst
        set time [arrival $pin]
        if {$time eq ""} { incr unknown; continue }
        if {$type eq "macro"} {
            dict lappend groups macros [list $pin $time]
            continue
        }
        dict lappend groups registers [list $pin $time]
        if {[dict exists $port_registers $inst]} { dict lappend groups "port registers" [list $pin $time] }
    }

    set worst {}
    set registers [lmap entry [dict get $groups registers] { lindex $entry 1 }]
    lassign [summary $registers] count low mean high
    foreach group {registers "port registers" macros} {
        set entries [dict get $groups $group]
        if {![llength $entries]} continue
        lassign [summary [lmap entry $entries { lindex $entry 1 }]] n min average max
        set off 0.0
        set off_pin ""
        foreach entry $entries {
            lassign $entry pin time
            if {abs($time - $mean) > abs($off)} { set off [expr {$time - $mean}]; set off_pin $pin }
        }
        puts [format "%-6s %-16s %6d %9.1f %9.1f %9.1f %9.1f %+12.1f" $name $group $n $min $average $max \
            [expr {$max - $min}] $off]
        dict set worst $group [list $off $off_pin]
    }

    set built [expr {[dict get $tree buffers] > 0 && [dict get $tree direct] == 0 && $count > 0}]
    result tree-$name $built [format "%d buffers, %d clock gates, %d registers, %d sinks on the port's own net" \
        [dict get $tree buffers] [dict get $tree gates] $count [dict get $tree direct]]
    if {$unknown} { result arrivals-$name 0 "$unknown clock pins have no arrival" }
    if {[dict exists $worst "port registers"]} {
        lassign [dict get $worst "port registers"] off pin
        result ports-$name [expr {abs($off) <= $limit}] [format "worst port register %+.1f ps from the mean (%s), limit %.0f" $off $pin $limit]
    }
}
} message]} { give_up "the $corner session stopped: $message" }
exit [expr {$failures ? 1 : 0}]
