# ============================================================================
# hold_classes.tcl : hold buffers counted by the endpoints they serve
# ============================================================================
# Reads HOLD_CLASSES_DEF and HOLD_CLASSES_SDC. The fast corner is timed on
# wires extracted with the kit's RC rules, or on HOLD_CLASSES_SPEF when it
# is set, and HOLD_CLASSES_TIMING=0 leaves the timing out. Exits 1 on any
# pin or buffer it cannot place in a class, and on any input it cannot read.

proc give_up {message} {
    puts "FAIL hold_classes $message"
    exit 1
}

foreach name {HOLD_CLASSES_DEF HOLD_CLASSES_SDC FLOW_HOME} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach file [list $::env(HOLD_CLASSES_DEF) $::env(HOLD_CLASSES_SDC)] {
    if {![file readable $file]} { give_up "$file cannot be read" }
}
set timed [expr {![info exists ::env(HOLD_CLASSES_TIMING)] || $::env(HOLD_CLASSES_TIMING) ne "0"}]

# ----------------------------------------------------------------------------
# Layout and fast corner libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_masters {fakeram_256x128 fakeram7_256x34}
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }

# The cells' libraries come first, because the first sets the units
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_2*]]
        if {![llength $files]} { give_up "no $family $vt library at FF" }
        read_liberty [lindex $files 0]
    }
}
foreach macro $macro_masters { read_liberty $platform/lib/NLDM/$macro.lib }

if {[catch {read_def $::env(HOLD_CLASSES_DEF)} message]} { give_up "$::env(HOLD_CLASSES_DEF): $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} { give_up "$::env(HOLD_CLASSES_DEF) holds no cells" }
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell kinds and pin classes
# ----------------------------------------------------------------------------
# The SRAM clock pin is a plain signal pin in the macro LEF
set macro_clock_pin clk

proc kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] eq "BLOCK"} { return macro }
    if {[string match ICG* $name]}    { return gate }
    if {[regexp {^(BUF|HB)} $name]}   { return buffer }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { return register }
    if {[regexp {^(TIE|DECAP|FILLER|TAPCELL)} $name]} { return other }
    return logic
}

proc pin_class {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    switch [kind $inst] {
        macro {
            if {$pin ne $::macro_clock_pin} { return sram }
        }
        register {
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return scan }
            if {$pin in {D SE}} { return functional }
        }
        gate {
            if {$pin in {ENA SE}} { return functional }
        }
    }
    return unclassified
}

# ----------------------------------------------------------------------------
# Forward trace
# ----------------------------------------------------------------------------
# Each endpoint is {class pin logic}, logic being 1 when the path passes a
# gate other than a buffer. Some hold buffers sit ahead of logic (inverters,
# and-or gates), so the trace follows the logic cone to its registers. A net
# without loads (the unused output of a full adder) ends its branch quietly,
# and only a hold buffer that serves nothing at all is unclassified.
proc net_endpoints {net} {
    global ends
    set name [$net getName]
    if {[info exists ends($name)]} { return $ends($name) }
    # Guards against a combinational loop
    set ends($name) {}

    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list output [$bterm getName] 0] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [kind $inst]
        if {$kind ni {buffer logic}} {
            lappend found [list [pin_class $iterm] "[$inst getName]/[[$iterm getMTerm] getName]" 0]
            continue
        }
        set outputs 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            incr outputs
            foreach end [net_endpoints [$output getNet]] {
                if {$kind eq "logic"} { lset end 2 1 }
                lappend found $end
            }
        }
        if {!$outputs} { lappend found [list unclassified "[$inst getName] (output unconnected)" 0] }
    }

    set ends($name) [lsort -unique $found]
    return $ends($name)
}

proc inst_endpoints {inst} {
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        if {[$output getNet] eq "NULL"} {
            lappend found [list unclassified "[$inst getName] (output unconnected)" 0]
            continue
        }
        lappend found {*}[net_endpoints [$output getNet]]
    }
    if {![llength $found]} { lappend found [list unclassified "[$inst getName] (serves no endpoint)" 0] }
    lsort -unique $found
}

# ----------------------------------------------------------------------------
# Backward trace
# ----------------------------------------------------------------------------
# Back through buffers and delay cells to the chain's source: {port NAME},
# {cell NAME} or {none NAME}
proc chain_source {inst} {
    set seen {}
    while 1 {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm; break }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return [list none [$inst getName]] }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq ""} { return [list none [$net getName]] }
        if {[kind $driver] ne "buffer" || [dict exists $seen [$driver getName]]} {
            return [list cell [$driver getName]]
        }
        dict set seen [$driver getName] 1
        set inst $driver
    }
}

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------
set classes {input sram scan functional output unclassified}
set titles  {
    input        "input ports"
    sram         "SRAM inputs"
    scan         "scan inputs"
    functional   "functional"
    output       "output ports"
    unclassified "unclassified"
    shared       "shared"
}
foreach class [concat $classes shared] {
    dict set buffers   $class 0
    dict set area      $class 0.0
    dict set endpoints $class {}
    dict set pins      $class {}
}

# An endpoint reached both straight and through logic counts as straight
proc add_endpoint {class pin logic} {
    global endpoints
    if {[dict exists $endpoints $class $pin]} {
        set logic [expr {min($logic, [dict get $endpoints $class $pin])}]
    }
    dict set endpoints $class $pin $logic
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set cells        0
set hold_count   0
set hold_area    0.0
set through      0
set port_ends    {}
set mixes        {}
set other_delays {}
set not_buffers  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} continue
    incr cells

    if {![string match hold* [$inst getName]]} {
        if {[string match HB* $master]} {
            dict lappend other_delays [regsub {[0-9]+$} [$inst getName] {}] [area_of $inst]
        }
        continue
    }
    incr hold_count
    set size [area_of $inst]
    set hold_area [expr {$hold_area + $size}]
    if {[kind $inst] ne "buffer"} { lappend not_buffers "[$inst getName] ($master)" }

    set served [inst_endpoints $inst]
    set source [chain_source $inst]
    if {[lsearch -exact -index 2 $served 1] >= 0} { incr through }

    set owners {}
    foreach end $served {
        lassign $end class pin logic
        if {$class eq "unclassified"} {
            dict set owners unclassified 1
            add_endpoint unclassified $pin $logic
        }
    }
    if {[lindex $source 0] eq "port"} {
        dict set owners input 1
        foreach end $served {
            lassign $end class pin logic
            add_endpoint input $pin $logic
            dict set port_ends $class $pin 1
        }
    } else {
        if {[lindex $source 0] eq "none"} {
            dict set owners unclassified 1
            add_endpoint unclassified "[lindex $source 1] (undriven)" 0
        }
        foreach end $served {
            lassign $end class pin logic
            dict set owners $class 1
            add_endpoint $class $pin $logic
            dict set pins $class [regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {}] 1
        }
    }

    foreach class [dict keys $owners] {
        dict incr buffers $class
        dict set area $class [expr {[dict get $area $class] + $size}]
    }
    set mix [lsort [dict keys [dict remove $owners unclassified]]]
    if {[llength $mix] > 1} {
        dict incr mixes [join [lmap class $mix { dict get $titles $class }] " + "]
        dict incr buffers shared
        dict set area shared [expr {[dict get $area shared] + $size}]
    }
}
foreach name $not_buffers {
    dict incr buffers unclassified
    add_endpoint unclassified "$name (not a buffer)" 0
}

# ----------------------------------------------------------------------------
# Fast corner hold slack
# ----------------------------------------------------------------------------
set slack {}
if {$timed} {
    set start [clock seconds]
    # The extracted values reach the timer only through a SPEF file
    if {[info exists ::env(HOLD_CLASSES_SPEF)]} {
        set spef $::env(HOLD_CLASSES_SPEF)
        set wires "wires from $spef"
    } else {
        source $platform/setRC.tcl
        define_process_corner -ext_model_index 0 X
        if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
            give_up "extraction: $message"
        }
        close [file tempfile spef /tmp/hold_classes.spef]
        write_spef $spef
        set wires "wires extracted with the kit's RC rules"
    }
    if {[catch {read_spef $spef} message]} { give_up "$spef: $message" }
    if {![info exists ::env(HOLD_CLASSES_SPEF)]} { file delete $spef }

    # The port budgets refer to a clock pin chosen at the mean arrival when
    # the constraints are read, so the wires must be in place by then
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(HOLD_CLASSES_SDC)} message]} { give_up "$::env(HOLD_CLASSES_SDC): $message" }
    set_propagated_clock [all_clocks]

    proc hold_slack {name} {
        if {[regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
            set object [get_pins -quiet $name]
        } else {
            set object [get_ports -quiet $name]
        }
        if {$object eq ""} { return "" }
        set value [get_property $object slack_min]
        if {![string is double -strict $value]} { return "" }
        return $value
    }

    foreach class $classes {
        if {$class eq "unclassified"} continue
        set worst ""
        set near  0
        set untimed 0
        foreach pin [dict keys [dict get $endpoints $class]] {
            set value [hold_slack $pin]
            if {$value eq ""} { incr untimed; continue }
            if {$value < 25.0} { incr near }
            if {$worst eq "" || $value < $worst} { set worst $value }
        }
        dict set slack $class [list $worst $near $untimed]
    }
    puts "INFO fast corner timed in [expr {[clock seconds] - $start}] s, $wires"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set share [expr {$cells ? 100.0 * $hold_count / $cells : 0.0}]
puts ""
puts "Hold buffers in $::env(HOLD_CLASSES_DEF)"
puts [format "%-14s %8s %10s %10s %10s %12s %10s %10s" class buffers "area um2" endpoints "by logic" \
    "worst hold" "below 25" untimed]
proc by_logic {class} {
    llength [lsearch -all -exact [dict values [dict get $::endpoints $class]] 1]
}
foreach class [concat $classes shared] {
    set count [dict size [dict get $endpoints $class]]
    set indirect [by_logic $class]
    set columns [list - - -]
    if {[dict exists $slack $class]} {
        lassign [dict get $slack $class] worst near untimed
        set columns [list [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $near $untimed]
    }
    if {$class eq "shared"} { set count -; set indirect - }
    puts [format "%-14s %8d %10.2f %10s %10s %12s %10s %10s" [dict get $titles $class] [dict get $buffers $class] \
        [dict get $area $class] $count $indirect {*}$columns]
}
puts [format "%-14s %8d %10.2f" total $hold_count $hold_area]
puts ""

puts "FIGURE cells_total $cells"
puts "FIGURE hold_buffers_total $hold_count"
puts [format "FIGURE hold_area_total %.2f" $hold_area]
puts [format "FIGURE hold_share_percent %.1f" $share]
foreach class [concat $classes shared] {
    set key [dict get {input input_ports sram sram_inputs scan scan_inputs functional functional
                       output output_ports unclassified unclassified shared shared} $class]
    puts "FIGURE hold_buffers_$key [dict get $buffers $class]"
    puts [format "FIGURE hold_area_${key} %.2f" [dict get $area $class]]
    if {$class ne "shared"} {
        puts "FIGURE hold_endpoints_$key [dict size [dict get $endpoints $class]]"
        puts "FIGURE hold_endpoints_by_logic_$key [by_logic $class]"
    }
    if {[dict exists $slack $class] && [lindex [dict get $slack $class] 0] ne ""} {
        lassign [dict get $slack $class] worst near untimed
        puts [format "FIGURE hold_slack_worst_${key} %.1f" $worst]
        puts "FIGURE hold_endpoints_below_25ps_$key $near"
    }
}
puts "FIGURE hold_buffers_through_logic $through"

set delays 0
set delay_area 0.0
foreach prefix [lsort [dict keys $other_delays]] {
    set sizes [dict get $other_delays $prefix]
    incr delays [llength $sizes]
    set delay_area [expr {$delay_area + [tcl::mathop::+ {*}$sizes]}]
    puts "INFO delay cells named $prefix<N>: [llength $sizes]"
}
puts "FIGURE delay_cells_not_hold $delays"
puts [format "FIGURE delay_cells_not_hold_area %.2f" $delay_area]

foreach class [dict keys $port_ends] {
    puts "INFO input port chains end at [dict size [dict get $port_ends $class]] [dict get $titles $class] pins"
}
dict for {mix count} $mixes { puts "INFO shared between $mix: $count" }
foreach class {sram scan functional} {
    set names [lsort [dict keys [dict get $pins $class]]]
    if {[llength $names]} { puts "INFO [dict get $titles $class] pins: [join $names {, }]" }
}
if {!$timed} { puts "INFO hold slack not timed (HOLD_CLASSES_TIMING=0)" }

set unknown [dict size [dict get $endpoints unclassified]]
foreach pin [lrange [lsort [dict keys [dict get $endpoints unclassified]]] 0 19] { puts "INFO unclassified $pin" }
if {$unknown || [dict get $buffers unclassified]} {
    puts "FAIL hold_classes unclassified pins $unknown, unclassified hold buffers [dict get $buffers unclassified]"
    exit 1
}
puts "PASS hold_classes every hold buffer placed in a class"
exit 0
