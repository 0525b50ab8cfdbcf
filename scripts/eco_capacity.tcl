# ============================================================================
# eco_capacity.tcl : free spare cells by type and region
# ============================================================================

proc give_up {text} {
    puts "FAIL eco_capacity $text"
    exit 1
}

foreach name {CAPACITY_DB CAPACITY_CONFIG CAPACITY_TABLE CAPACITY_CLOCK_PORT CAPACITY_BANK_MASTER CAPACITY_NAME FLOW_HOME} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach file [list $::env(CAPACITY_DB) $::env(CAPACITY_CONFIG)] {
    if {![file readable $file]} { give_up "$file cannot be read" }
}

# ----------------------------------------------------------------------------
# Layout, from the database or from a DEF
# ----------------------------------------------------------------------------
set settings {}
set config [open $::env(CAPACITY_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
if {![dict exists $settings MACRO_MASTERS]} { give_up "MACRO_MASTERS is missing from $::env(CAPACITY_CONFIG)" }

if {[file extension $::env(CAPACITY_DB)] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro [dict get $settings MACRO_MASTERS] { read_lef $platform/lef/$macro.lef }
    if {[catch {read_def $::env(CAPACITY_DB)} message]} { give_up "$::env(CAPACITY_DB): $message" }
} elseif {[catch {read_db $::env(CAPACITY_DB)} message]} {
    give_up "$::env(CAPACITY_DB): $message"
}

# The ECO stages' own test of a free spare
set ::env(ECO_CLOCK_PORT) $::env(CAPACITY_CLOCK_PORT)
source [file join [file dirname [info script]] .. eco spare_patch.tcl]

# ----------------------------------------------------------------------------
# Regions: the bands above, in and below the bank row, split by bank pair
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CAPACITY_BANK_MASTER)} { lappend banks $inst }
}
if {[llength $banks] == 0 || [llength $banks] % 2} {
    give_up "[llength $banks] data banks of $::env(CAPACITY_BANK_MASTER), expected an even count"
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]

set row_bottom [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set row_top    [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]

# A column runs from midway between two pairs to midway between the next two
set edges {}
set column_names {}
for {set index 0} {$index < [llength $banks]} {incr index 2} {
    set west [lindex $banks $index]
    set east [lindex $banks [expr {$index + 1}]]
    set numbers {}
    foreach inst [list $west $east] {
        if {[regexp {\[(\d+)\\?\]} [$inst getName] -> number]} { lappend numbers $number } else { lappend numbers ? }
    }
    lappend column_names "banks [join $numbers { and }]"
    if {$index > 0} {
        set previous [lindex $banks [expr {$index - 1}]]
        lappend edges [expr {([[$previous getBBox] xMax] + [[$west getBBox] xMin]) / 2}]
    }
}
set bands {North "Bank row" South}

proc region_of {inst} {
    global edges row_bottom row_top
    lassign [centre $inst] x y
    set band [expr {$y >= $row_top ? 0 : ($y >= $row_bottom ? 1 : 2)}]
    set column 0
    foreach edge $edges {
        if {$x >= $edge} { incr column }
    }
    return [list $band $column]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Each spare counts under its type and, where free, under its region. A
# flop with D tied behind a clock gate counts apart, as "gated". A group
# counts where its tie cell lies.
set placed {}
set free   {}
set groups {}
foreach inst [$::block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    set master [[$inst getMaster] getName]
    set region [region_of $inst]
    if {[string match TIELO* $master]} {
        dict set groups $group $region
        continue
    }
    regsub {_ASAP7_.*$} $master {} type
    dict incr placed $type

    if {[spare_free $inst]} {
        set kind $type
    } elseif {[string match SDF* $master] && [is_tie_net [[$inst findITerm D] getNet]]} {
        set kind gated
    } else {
        continue
    }
    dict incr free [list $region $kind]
    dict incr free [list total $kind]
}
if {[dict size $groups] == 0} { give_up "the layout holds no spare cell" }

proc count {key kind} {
    global free
    expr {[dict exists $free [list $key $kind]] ? [dict get $free [list $key $kind]] : 0}
}

# Gates in the order of the flow's spare group, then any other type
set gate_types {}
set flop_types {}
set logic [expr {[dict exists $settings SPARE_LOGIC] ? [dict get $settings SPARE_LOGIC] : {}}]
foreach type [concat $logic [lsort [dict keys $placed]]] {
    if {![dict exists $placed $type] || $type in $gate_types || $type in $flop_types} continue
    if {[string match SDF* $type]} { lappend flop_types $type } else { lappend gate_types $type }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap cell $row width $widths { expr {max([string length $cell], $width)} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set text [list $rule [string trimright [join [lmap cell $header width $widths { format %-*s $width $cell }] "  "]] $rule]
    foreach row $rows {
        lappend text [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
    }
    lappend text $rule
    return [join $text \n]
}

set by_type {}
foreach type [concat $gate_types $flop_types] {
    set gated [expr {[string match SDF* $type] ? [count total gated] : 0}]
    lappend by_type [list $type [dict get $placed $type] [count total $type] \
        [expr {[string match SDF* $type] ? $gated : ".."}] [expr {[dict get $placed $type] - [count total $type] - $gated}]]
}

set group_count {}
dict for {group region} $groups { dict incr group_count $region }
set by_region {}
for {set band 0} {$band < 3} {incr band} {
    for {set column 0} {$column < [llength $column_names]} {incr column} {
        set region [list $band $column]
        set row [list [lindex $bands $band] [lindex $column_names $column] \
            [expr {[dict exists $group_count $region] ? [dict get $group_count $region] : 0}]]
        foreach kind [concat $gate_types $flop_types gated] { lappend row [count $region $kind] }
        lappend by_region $row
    }
}
set row [list Total "" [dict size $groups]]
foreach kind [concat $gate_types $flop_types gated] { lappend row [count total $kind] }
lappend by_region $row

set title "Free spare cells of $::env(CAPACITY_NAME)"
set text [list $title [string repeat = [string length $title]] "" \
    "Layout ``$::env(CAPACITY_DB)``. A spare gate is free while its inputs are tied and its output" \
    "drives nothing. A spare flop is free while D is tied and its clock pin reaches ``$::env(CAPACITY_CLOCK_PORT)``" \
    "through buffers and inverters alone. A flop with D tied behind a clock gate is counted apart," \
    "because an ECO stage cannot take it." "" \
    [table {Cell Placed Free "Behind a clock gate" Taken} $by_type] "" \
    [format "The bands lie above, in and below the bank row (y from %.2f to %.2f um). Each column runs" \
        [expr {$row_bottom / double($::dbu)}] [expr {$row_top / double($::dbu)}]] \
    "from midway between two bank pairs to midway between the next, west to east, and is named by its" \
    "pair. A cell counts by its centre, and a group by its tie cell." "" \
    [table [concat Band Column Groups $gate_types $flop_types [list "Gated flops"]] $by_region] ""]

file mkdir [file dirname $::env(CAPACITY_TABLE)]
set out [open $::env(CAPACITY_TABLE) w]
puts $out [join $text \n]
close $out
puts [join $text \n]

set free_gates [tcl::mathop::+ {*}[lmap type $gate_types { count total $type }]]
set free_flops [tcl::mathop::+ 0 {*}[lmap type $flop_types { count total $type }]]
puts "FIGURE eco_capacity.groups [dict size $groups]"
puts "FIGURE eco_capacity.free_gates $free_gates"
puts "FIGURE eco_capacity.free_flops $free_flops"
puts "FIGURE eco_capacity.gated_flops [count total gated]"
