# ============================================================================
# views_check.tcl : read the hand-off views back and compare
# ============================================================================
# Exits 1 when an item fails and 2 when the check cannot run.

set failures 0
set checker  [file normalize [info script]]

proc give_up {message} {
    puts "FAIL check          $message"
    exit 2
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
    return $::env($name)
}

proc result {item passed message} {
    if {$passed} {
        puts [format "PASS %-14s %s" $item $message]
    } else {
        puts [format "FAIL %-14s %s" $item $message]
        incr ::failures
    }
}

proc figure {item message} {
    puts [format "FIGURE %-12s %s" $item $message]
}

proc difference {expected found} {
    set missing [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
    set extra   [lmap name $found    { expr {$name in $expected ? [continue] : $name} }]
    set words {}
    if {[llength $missing]} { lappend words "missing [lrange $missing 0 7]" }
    if {[llength $extra]}   { lappend words "extra [lrange $extra 0 7]" }
    return [join $words ", "]
}

set design   [need VIEWS_DESIGN]
set corners  [need VIEWS_CORNERS]
set base     [need VIEWS_BASE]
set netlist  $base.v
set lef      $base.lef

# ----------------------------------------------------------------------------
# One SDC in a timing context of its own
# ----------------------------------------------------------------------------
# OpenSTA can't drop the port delays of one SDC before the next is read, so
# each SDC is read by the checker again in a process of its own and written
# back with write_sdc. The constraints are read as the views are written, on
# the routed block at every corner with sign-off's procedures. A view is
# read on the handed-off netlist alone.
if {[info exists ::env(VIEWS_CHECK_SDC)]} {
    read_lef [need VIEWS_TECH_LEF]
    foreach file [need VIEWS_CELL_LEFS] { read_lef $file }
    if {[need VIEWS_CHECK_BLOCK] eq "routed"} {
        if {[catch {read_def [need VIEWS_DEF]} message]} { give_up "[need VIEWS_DEF]: $message" }
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [need VIEWS_LIBERTY_$corner] { read_liberty -corner $corner $file }
        }
        foreach corner $corners {
            set spef [need VIEWS_SPEF_$corner]
            if {[catch {read_spef -corner $corner $spef} message]} { give_up "$spef: $message" }
        }
        set ::clock_tree_built 1
    } else {
        foreach file [need VIEWS_LIBERTY] { read_liberty $file }
        if {[catch {read_verilog $netlist; link_design $design} message]} { give_up "$netlist: $message" }
    }
    if {[catch {read_sdc $::env(VIEWS_CHECK_SDC)} message]} { give_up "$::env(VIEWS_CHECK_SDC): $message" }
    write_sdc -no_timestamp -digits 3 [need VIEWS_CHECK_OUT]
    exit 0
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set files [list $base.gds $netlist $lef $base.sdc ${base}_shift.sdc]
foreach corner $corners { lappend files ${base}_$corner.lib ${base}_$corner.spef }
set absent {}
foreach file $files {
    if {![file exists $file] || [file size $file] == 0} { lappend absent $file }
}
result files [expr {![llength $absent]}] [expr {[llength $absent] ? "missing or empty: $absent" : "[llength $files] views"}]
if {[llength $absent]} { exit 1 }

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
read_lef [need VIEWS_TECH_LEF]
foreach file [need VIEWS_CELL_LEFS] { read_lef $file }
foreach file [need VIEWS_LIBERTY] { read_liberty $file }
if {[catch {read_verilog $netlist; link_design $design} message]} { give_up "$netlist: $message" }

set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set outputs [lsort [lmap port [get_ports -filter "direction == output" *] { get_full_name $port }]]
figure netlist "[llength $ports] ports, [llength $outputs] outputs, [llength [get_cells *]] cells"

# ----------------------------------------------------------------------------
# Parasitics on the netlist
# ----------------------------------------------------------------------------
# Drivers without a load (unused inputs, spare cell outputs, open pins)
# have no wire, so only a driver with loads counts as missing from the SPEF.
set loaded {}
foreach net [[ord::get_db_block] getNets] {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr loads; continue }
        if {[$term isOutputSignal]} { lappend drivers "[[$term getInst] getName]/[[$term getMTerm] getName]" }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} { incr loads } else { lappend drivers [$term getName] }
    }
    if {$loads} { foreach driver $drivers { dict set loaded $driver 1 } }
}

foreach corner $corners {
    set spef ${base}_$corner.spef
    set count 0
    set stream [open $spef]
    while {[gets $stream line] >= 0} {
        if {[string match {\*D_NET *} $line]} { incr count }
    }
    close $stream
    if {[catch {read_spef -name $corner $spef} message]} {
        result spef-$corner 0 "$spef: $message"
        continue
    }
    with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        give_up "report_parasitic_annotation gave no count of unannotated drivers"
    }
    set missing {}
    set section 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[string match "Found *" $name]} { set section [string match "* unannotated drivers." $name]; continue }
        if {$section && [dict exists $loaded $name]} { lappend missing $name }
    }
    result spef-$corner [expr {$count > 0 && ![llength $missing]}] \
        "$count nets, $unannotated drivers unannotated, [llength $missing] of them with loads [lrange $missing 0 3]"
}

# ----------------------------------------------------------------------------
# Abstract: pins, edges, supplies and obstructions
# ----------------------------------------------------------------------------
if {[catch {read_lef $lef} message]} { give_up "$lef: $message" }
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $design]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { give_up "$lef holds no macro $design" }

set width  [$master getWidth]
set height [$master getHeight]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
figure lef "[format %.3f [expr {double($width) / $dbu}]] x [format %.3f [expr {double($height) / $dbu}]] um, [file size $lef] bytes"

set pins {}
set supplies {}
set edges {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} { lappend supplies $name; continue }
    lappend pins $name
    set box [$term getBBox]
    set sides {}
    if {[$box xMin] == 0}       { lappend sides west }
    if {[$box xMax] == $width}  { lappend sides east }
    if {[$box yMin] == 0}       { lappend sides south }
    if {[$box yMax] == $height} { lappend sides north }
    if {"south" in $sides} {
        lappend sides [expr {[$box xMin] + [$box xMax] < $width ? "south_west" : "south_east"}]
    }
    dict set edges $name $sides
}
set pins [lsort $pins]
result lef-pins [expr {$pins eq $ports}] \
    [expr {$pins eq $ports ? "[llength $pins] pins as the netlist's ports" : [difference $ports $pins]}]

set supply_names [need VIEWS_SUPPLIES]
result lef-supplies [expr {[lsort $supplies] eq [lsort $supply_names]}] "supply pins: [lsort $supplies]"

set layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} { lappend layers $layer }
}
set wanted [need VIEWS_OBSTRUCTION_LAYERS]
set lacking [lmap layer $wanted { expr {$layer in $layers ? [continue] : $layer} }]
result lef-obstruct [expr {![llength $lacking]}] \
    [expr {[llength $lacking] ? "no obstruction on $lacking" : "obstructions on [lsort $layers]"}]

# Each pin must sit on the edge that the pin settings of the flow give
set rules {}
set settings [open [need VIEWS_CONFIG]]
while {[gets $settings line] >= 0} {
    if {[regexp {^\s*export\s+PINS_([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> side patterns]} {
        lappend rules [string tolower $side] $patterns
    }
}
close $settings
if {![llength $rules]} { give_up "[need VIEWS_CONFIG] sets no PINS_ edges" }
set misplaced {}
set unassigned {}
foreach pin $pins {
    set bare [regsub {\[\d+\]$} $pin ""]
    set side ""
    foreach {name patterns} $rules {
        foreach pattern $patterns {
            if {$side eq "" && ([string match $pattern $bare] || [string match $pattern $pin])} { set side $name }
        }
    }
    if {$side eq ""} { lappend unassigned $pin; continue }
    if {$side ni [dict get $edges $pin]} { lappend misplaced "$pin ([join [dict get $edges $pin] /] for $side)" }
}
result lef-edges [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge: [lrange $misplaced 0 3]" \
        : "[expr {[llength $pins] - [llength $unassigned]}] pins on their edges, [llength $unassigned] without a rule"}]

# ----------------------------------------------------------------------------
# Timing models: pins and clock-to-output arcs
# ----------------------------------------------------------------------------
# Arcs and tables are taken from the Liberty text, once OpenSTA has read
# the file, so that a file it refuses fails first.
proc liberty_arcs {file} {
    set stream [open $file]
    set arcs {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
            set related $name
        } elseif {[regexp {timing_type\s*:\s*"?([^";]+)"?} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(cell_rise|rise_constraint)\s*\(} $line -> table]} {
            set index {}
        } elseif {$table ne "" && [regexp {index_1\s*\(\s*"([^"]*)"} $line -> list]} {
            set index [split [string map {" " ""} $list] ,]
        } elseif {$table ne "" && [regexp {values\s*\(\s*"([^"]*)"} $line -> list]} {
            dict lappend arcs $pin [list $related $type $table $index [split [string map {" " ""} $list] ,]]
            set table ""
        }
    }
    close $stream
    return $arcs
}

# A table's value at one load, straight between its neighbouring entries
proc at_load {index values load} {
    if {[llength $values] == 1} { return [lindex $values 0] }
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && [lindex $index $at+1] < $load} {incr at} {}
    lassign [lrange $index $at $at+1] low high
    lassign [lrange $values $at $at+1] first second
    expr {$first + ($second - $first) * ($load - $low) / ($high - $low)}
}

set clocks [need VIEWS_CLOCKS]
foreach corner $corners {
    set file ${base}_$corner.lib
    if {[catch {read_liberty $file} message]} {
        result lib-$corner 0 "$file: $message"
        continue
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} { result lib-$corner 0 "$file has no cell ${design}_$corner/$design"; continue }
    set lib_pins [lsort [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
        set name [get_full_name $pin]
        expr {[$pin is_bus] || $name in $supply_names ? [continue] : $name}
    }]]
    result lib-pins-$corner [expr {$lib_pins eq $ports}] \
        [expr {$lib_pins eq $ports ? "[llength $lib_pins] pins as the netlist's ports" : [difference $ports $lib_pins]}]

    set arcs [liberty_arcs $file]
    set clocked 0
    set lacking {}
    foreach output $outputs {
        set found 0
        if {[dict exists $arcs $output]} {
            foreach arc [dict get $arcs $output] {
                lassign $arc related type
                if {$related in $clocks && [string match rising_edge* $type]} { set found 1 }
            }
        }
        if {$found} { incr clocked } else { lappend lacking $output }
    }
    result lib-arcs-$corner [expr {![llength $lacking]}] \
        [expr {[llength $lacking] ? "[llength $lacking] outputs without a clock arc: [lrange $lacking 0 5]" \
            : "$clocked outputs with a clock-to-output arc"}]

    set load [need VIEWS_REPORT_LOAD]
    foreach {pin related kind} [need VIEWS_REPORT_ARCS] {
        set label [expr {$kind eq "cell_rise" ? "clock-to-output at $load fF" : "constraint"}]
        set found 0
        if {[dict exists $arcs $pin]} {
            foreach arc [dict get $arcs $pin] {
                lassign $arc from type table index values
                if {$from ne $related || $table ne $kind} continue
                figure $corner [format "%s -> %s %s (%s) %.1f ps" $related $pin $label $type [at_load $index $values $load]]
                set found 1
            }
        }
        result arc-$corner [expr {$found}] "$related -> $pin has [expr {$found ? "a" : "no"}] $kind table"
    }
}

# ----------------------------------------------------------------------------
# Constraints: self-contained views
# ----------------------------------------------------------------------------
# A chip reads the views on another machine, so no command may source a
# file, define a procedure or name an absolute path
set modes [dict create func [list $base.sdc [need VIEWS_FUNC_SDC]] shift [list ${base}_shift.sdc [need VIEWS_SHIFT_SDC]]]
dict for {mode files} $modes {
    set view [lindex $files 0]
    set stream [open $view]
    set number 0
    set foreign {}
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {(^|[\s;\[\{])(source|proc)\s} $line]
            || [regexp {(^|[\s;\[\{"])(/|~/)\w} $line]} {
            lappend foreign "line $number: [string range [string trim $line] 0 60]"
        }
    }
    close $stream
    result sdc-self-$mode [expr {![llength $foreign]}] \
        [expr {[llength $foreign] ? "on [llength $foreign] of $number lines, [join [lrange $foreign 0 2] "; "]" \
            : "[file tail $view], $number lines without source, proc or absolute path"}]
}

# ----------------------------------------------------------------------------
# Constraints: port budgets and clocks against the constraints
# ----------------------------------------------------------------------------
set work [need VIEWS_CHECK_WORK]
file mkdir $work

proc read_apart {sdc block name} {
    set ::env(VIEWS_CHECK_SDC)   $sdc
    set ::env(VIEWS_CHECK_BLOCK) $block
    set ::env(VIEWS_CHECK_OUT)   $::work/$name.sdc
    file delete $::work/$name.sdc
    set channel [open |[list openroad -no_init -no_splash -exit $::checker >& $::work/$name.log] w]
    unset ::env(VIEWS_CHECK_SDC) ::env(VIEWS_CHECK_BLOCK) ::env(VIEWS_CHECK_OUT)
    return $channel
}

proc finished {channel name} {
    expr {![catch {close $channel}] && [file exists $::work/$name.sdc]}
}

proc last_error {name} {
    set log [open $::work/$name.log]
    set lines [lsearch -all -inline -regexp [split [read $log] \n] {ERROR|Error|FAIL}]
    close $log
    return [string range [lindex $lines end] 0 120]
}

# Port delays {direction port edge side} -> {clock clock_edge reference value}
# and clocks name -> {period waveform}, from write_sdc's own lines
proc record_delay {direction args} {
    set value [lindex $args 0]
    set clock ""
    set clock_edge rise
    set reference ""
    set edges {}
    set sides {}
    for {set at 1} {$at < [llength $args] - 1} {incr at} {
        set word [lindex $args $at]
        switch -- $word {
            -clock          { set clock [lindex $args [incr at]] }
            -reference_pin  { set reference [lindex $args [incr at]] }
            -clock_fall     { set clock_edge fall }
            -rise - -fall   { lappend edges [string range $word 1 end] }
            -min - -max     { lappend sides [string range $word 1 end] }
            -add_delay      {}
            default         { lappend ::unparsed "set_${direction}_delay $word" }
        }
    }
    if {![llength $edges]} { set edges {rise fall} }
    if {![llength $sides]} { set sides {min max} }
    foreach port [lindex $args end] {
        foreach edge $edges {
            foreach side $sides {
                dict lappend ::delays [list $direction $port $edge $side] [list $clock $clock_edge $reference $value]
            }
        }
    }
}

proc record_clock {args} {
    set name ""
    set period ""
    set waveform ""
    for {set at 0} {$at < [llength $args] - 1} {incr at} {
        switch -- [lindex $args $at] {
            -name     { set name [lindex $args [incr at]] }
            -period   { set period [lindex $args [incr at]] }
            -waveform { set waveform [lindex $args [incr at]] }
            -add      {}
            default   { lappend ::unparsed "create_clock [lindex $args $at]" }
        }
    }
    dict set ::clocks $name [list $period $waveform]
}

proc constraints_of {file} {
    set ::delays {}
    set ::clocks {}
    set ::unparsed {}
    set reader [interp create -safe]
    $reader eval {proc unknown {args} {}}
    foreach command {get_clocks get_ports get_pins} { $reader alias $command lindex }
    $reader alias set_input_delay  record_delay input
    $reader alias set_output_delay record_delay output
    $reader alias create_clock     record_clock
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {[catch {$reader eval $text} message]} { lappend ::unparsed $message }
    interp delete $reader
    dict for {key entries} $::delays { dict set ::delays $key [lsort $entries] }
    return [list $::delays $::clocks $::unparsed]
}

proc described {entries} {
    if {![llength $entries]} { return none }
    join [lmap entry $entries {
        lassign $entry clock clock_edge reference value
        set text "$value ps on $clock"
        if {$clock_edge eq "fall"} { append text " fall" }
        expr {$reference eq "" ? $text : "$text from $reference"}
    }] " and "
}

proc same_entries {first second} {
    if {[llength $first] != [llength $second]} { return 0 }
    foreach one $first other $second {
        if {[lrange $one 0 2] ne [lrange $other 0 2]} { return 0 }
        if {![string is double -strict [lindex $one 3]] || ![string is double -strict [lindex $other 3]]} { return 0 }
        if {abs([lindex $one 3] - [lindex $other 3]) > 0.0005} { return 0 }
    }
    return 1
}

dict for {mode files} $modes {
    lassign $files view constraints
    set readers [dict create \
        $mode-view        [read_apart $view netlist $mode-view] \
        $mode-constraints [read_apart [file normalize $constraints] routed $mode-constraints]]
    set read {}
    dict for {name channel} $readers { dict set read $name [finished $channel $name] }
    if {![dict get $read $mode-constraints]} {
        give_up "$constraints on the routed block: [last_error $mode-constraints] (log $work/$mode-constraints.log)"
    }
    if {![dict get $read $mode-view]} {
        result sdc-$mode 0 "[file tail $view] not read alone: [last_error $mode-view]"
        continue
    }

    lassign [constraints_of $work/$mode-constraints.sdc] wanted wanted_clocks wanted_unparsed
    lassign [constraints_of $work/$mode-view.sdc] found found_clocks found_unparsed
    if {[llength $wanted_unparsed] || [llength $found_unparsed]} {
        give_up "unparsed in the written constraints: [lrange [concat $wanted_unparsed $found_unparsed] 0 3]"
    }
    if {![dict size $wanted]} { give_up "$constraints gives no port delay" }

    set differ {}
    foreach key [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
        set expected [expr {[dict exists $wanted $key] ? [dict get $wanted $key] : {}}]
        set actual   [expr {[dict exists $found $key] ? [dict get $found $key] : {}}]
        if {![same_entries $expected $actual]} {
            lappend differ "[join $key] [described $actual] for [described $expected]"
        }
    }
    foreach name [lsort -unique [concat [dict keys $wanted_clocks] [dict keys $found_clocks]]] {
        set expected [expr {[dict exists $wanted_clocks $name] ? [dict get $wanted_clocks $name] : "none"}]
        set actual   [expr {[dict exists $found_clocks $name] ? [dict get $found_clocks $name] : "none"}]
        if {$expected ne $actual} { lappend differ "clock $name $actual for $expected" }
    }

    set ports [lsort -unique [lmap key [dict keys $wanted] { lindex $key 1 }]]
    result sdc-$mode [expr {![llength $differ]}] [expr {[llength $differ] \
        ? "[llength $differ] differ from [file tail $constraints], [join [lrange $differ 0 1] "; "]" \
        : "[dict size $wanted] port delays on [llength $ports] ports and [dict size $wanted_clocks] clocks as [file tail $constraints]"}]

    set references {}
    dict for {key entries} $wanted {
        foreach entry $entries {
            lassign $entry clock clock_edge reference
            dict set references $clock [expr {$reference eq "" ? "the clock port" : $reference}] 1
        }
    }
    set words [lmap name [lsort [dict keys $wanted_clocks]] {
        set text "$name [lindex [dict get $wanted_clocks $name] 0] ps"
        if {[dict exists $references $name]} { append text " from [join [dict keys [dict get $references $name]] " and "]" }
        set text
    }]
    figure sdc-$mode "[join $words ", "]"
}

exit [expr {$failures ? 1 : 0}]
