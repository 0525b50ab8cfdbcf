# ============================================================================
# clock_report.tcl : clock insertion delay and skew at each corner
# ============================================================================
# Reads CLOCK_REPORT_DEF and CLOCK_REPORT_SDC. CLOCK_REPORT_CORRUPT may name
# a script that damages the block before it is timed. Each corner is timed
# in a session of its own, so that no corner's latency mixes with another's.

set limit      30.0
set slew_limit 60.0
set corners    {slow SS typical TT fast FF}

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
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_masters {fakeram_256x128 fakeram7_256x34}
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }

# The cells' libraries come first, because the first sets the units
foreach vt {RVT LVT SLVT} {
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
    # The timer sees extracted wires only once they are read back as SPEF.
    # Without that, the report had timed the routed block on pin loads.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(CLOCK_REPORT_DEF)] clock_report_$corner.spef]
    write_spef $spef
    read_spef $spef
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
# Every register that ends a timed path from an input or starts one to an
# output, scan chain ends and registers behind logic included. Paths under
# a delay limit (the resets) and inputs held by case analysis add none.
# Traced through buffers only, the report missed 50 registers behind logic
# that were clocked 110 ps late in run r4.
if {[catch {
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_path_delay]} continue
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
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

proc slew {name} {
    set pin [get_pins $name]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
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
    set fastest {0.0 ""}
    foreach sink [dict get $tree sinks] {
        lassign $sink pin type inst
        set time [arrival $pin]
        if {$time eq ""} { incr unknown; continue }
        set edge [slew $pin]
        if {$edge > [lindex $fastest 0]} { set fastest [list $edge $pin] }
        if {$type eq "macro"} {
            dict lappend groups macros [list $pin $time]
            continue
        }
        dict lappend groups registers [list $pin $time]
        if {[dict exists $port_registers $inst]} { dict lappend groups "port registers" [list $pin $time] }
    }

    set worst {}
    # The mean takes the SRAM clock pins in
    set registers [lmap entry [dict get $groups registers] { lindex $entry 1 }]
    set sinks     [concat $registers [lmap entry [dict get $groups macros] { lindex $entry 1 }]]
    set count     [llength $registers]
    lassign [summary $sinks] all low mean high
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
    if {$corner eq "typical"} {
        lassign $fastest edge pin
        result slew-$name [expr {$edge <= $slew_limit}] [format "largest clock pin slew %.1f ps (%s), limit %.0f" $edge $pin $slew_limit]
    }
}
} message]} { give_up "the $corner session stopped: $message" }
exit [expr {$failures ? 1 : 0}]
