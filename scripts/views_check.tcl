# ============================================================================
# views_check.tcl : read the hand-off views back and compare
# ============================================================================
# Exits 1 when an item fails and 2 when the check cannot run.

set failures 0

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

exit [expr {$failures ? 1 : 0}]
