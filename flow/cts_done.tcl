# ============================================================================
# cts_done.tcl : SRAM and spare clock leaves, repair, DEF, reports
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets follow the mean arrival of the tree, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Clocks that the tree builder left without a tree
# ----------------------------------------------------------------------------
# A clock of a few registers can stay wired straight from its port. One
# buffer then stands as its tree.
foreach name $::env(CLOCK_PORTS) {
    set net [[$block findBTerm $name] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[is_register [$iterm getInst]]} { incr registers }
    }
    if {$registers == 0} continue
    insert_buffer -buffer_cell $::env(SMALL_CLOCK_CELL) -net [$net getName] \
        -buffer_name ${name}_tree -net_name ${name}_tree_net
    puts "Clock tree: $name drove $registers registers without a tree, one buffer added"
}

# ----------------------------------------------------------------------------
# Leaf drivers of the ungated register tree
# ----------------------------------------------------------------------------
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Port at the top of a clock cell's branch, or nothing behind a clock gate
proc clock_port_of {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
        set net [input_net $inst]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
    }
    return ""
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set drives 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} { incr drives }
    }
    if {$drives && [clock_port_of $inst] eq $::env(CLOCK_PORT)} { lappend leaves $inst }
}
puts "Clock tree: [llength $leaves] ungated leaf drivers"

source [file join [file dirname [info script]] port_registers.tcl]

# ----------------------------------------------------------------------------
# Spare flops on the nearest leaf driver
# ----------------------------------------------------------------------------
# Leaves that clock a port register take no spare flop, because the added
# load would move that register off the mean. A leaf takes at most
# SPARE_FLOPS_PER_LEAF of them.

# Port at the top of a clock net, through buffers, inverters and clock gates
proc clock_root_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [input_net $inst]
        } else {
            return ""
        }
    }
    return ""
}

# Leaf drivers of clk registers, {x y net inst}
set register_leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net    [$output getNet]
    if {$net eq "NULL"} continue
    set drives 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} { incr drives }
    }
    if {!$drives || [clock_root_of $net] ne $::env(CLOCK_PORT)} continue
    lassign [$output getAvgXY] found x y
    lappend register_leaves [list $x $y $net $inst]
}

# The spare flops are clocked from the nearest leaf for a moment, so that
# the timer also finds the scan chain ends among the port registers
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_SDF} [$inst getName]]} continue
    lassign [centre_of [$inst getBBox]] x y
    set distances [lmap leaf $register_leaves { expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)} }]
    [$inst findITerm CLK] connect [lindex $register_leaves [lindex [lsort -real -indices $distances] 0] 2]
    lappend spares $inst
}
estimate_parasitics -placement
set port_registers [port_registers]
puts "Clock tree: [dict size $port_registers] port registers"
foreach inst $spares { [$inst findITerm CLK] disconnect }

set spare_leaves {}
set port_leaves  0
foreach leaf $register_leaves {
    set ports 0
    foreach iterm [[lindex $leaf 2] getITerms] {
        if {[dict exists $port_registers [[$iterm getInst] getName]]} { incr ports }
    }
    if {$ports} { incr port_leaves; continue }
    lappend spare_leaves $leaf
}
puts "Clock tree: [llength $spare_leaves] leaf drivers free of port registers, $port_leaves left to them"

# Each spare flop takes the leaf whose nearest register is nearest it, among
# leaves with room, and one free of port registers where such a leaf has a
# register within SPARE_LEAF_REACH. The floorplan gave flops only to groups
# near working registers off the port paths, so every spare flop has a
# working leaf close by. A far leaf free of port registers, chosen before
# any other, left spare flops up to 118 um from their driver.
set reach [expr {$::env(SPARE_LEAF_REACH) * $dbu}]
set sinks_of {}
foreach leaf $register_leaves {
    set points {}
    foreach iterm [[lindex $leaf 2] getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend points [centre_of [[$iterm getInst] getBBox]]
    }
    dict set sinks_of [lindex $leaf 2] $points
}
set free_nets [lmap leaf $spare_leaves { lindex $leaf 2 }]

set spares_on  {}
set farthest   {0 ""}
set chain_ends {}
set on_port_leaves 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_SDF} [$inst getName] -> group]} continue
    lassign [centre_of [$inst getBBox]] x y
    if {[dict exists $port_registers [$inst getName]]} {
        lappend chain_ends [list $inst $x $y]
        continue
    }
    set candidates {}
    set full_nets  {}
    foreach leaf $register_leaves {
        set net [lindex $leaf 2]
        if {[dict exists $spares_on $net] && [dict get $spares_on $net] >= $::env(SPARE_FLOPS_PER_LEAF)} {
            lappend full_nets $net
            continue
        }
        set nearest 1e18
        foreach point [dict get $sinks_of $net] {
            set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
        set free [expr {$net in $free_nets}]
        lappend candidates [list [expr {$free && $nearest <= $reach ? 0 : 1}] $nearest $net]
    }
    if {![llength $candidates]} { utl::error FLW 932 "No clock leaf has room for spare flop [$inst getName]." }
    set candidates [lsort -index 1 -real $candidates]
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {[lindex $candidate 0] == 0} { set best $candidate; break }
    }

    # With SPARE_FULL_LEAF_REACH set, a spare flop whose leaf with room lies
    # farther than that takes the nearest leaf at its limit instead. Where
    # the channel of bank 11 had two leaves, each with two spare flops, a
    # third flop went to a leaf 100 um away, and its clock slew reached 82 ps.
    if {[info exists ::env(SPARE_FULL_LEAF_REACH)] && [lindex $best 1] > $::env(SPARE_FULL_LEAF_REACH) * $dbu} {
        foreach net $full_nets {
            set nearest 1e18
            foreach point [dict get $sinks_of $net] {
                set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
            }
            if {$nearest < [lindex $best 1]} { set best [list 1 $nearest $net] }
        }
    }
    lassign $best class distance net
    [$inst findITerm CLK] connect $net
    dict incr spares_on $net
    if {$net ni $free_nets} { incr on_port_leaves }
    if {$distance > [lindex $farthest 0]} { set farthest [list $distance [$inst getName]] }
}

# A spare flop that ends a scan chain is a port register. The chains are
# stitched so that none does, and one that still does is an error.
if {[llength $chain_ends]} {
    utl::error FLW 933 "[llength $chain_ends] spare flops are port registers, such as [[lindex $chain_ends 0 0] getName]."
}
puts [format "Clock tree: spare flops hung on %d leaves, %d of them on leaves of port registers, at most %.1f um from a working register of their leaf (%s)" \
    [dict size $spares_on] $on_port_leaves [expr {[lindex $farthest 0] / double($dbu)}] [lindex $farthest 1]]

# A leaf that took spare flops is upsized until its pins' slew, estimated
# at the slow corner, is within SPARE_LEAF_SLEW ps
estimate_parasitics -placement
set upsized 0
set worst_slew {0.0 ""}
dict for {net count} $spares_on {
    set driver [[driver_of $net] getInst]
    set sizes  $::env(SPARE_LEAF_CELLS)
    set start  [lsearch -exact $sizes [[$driver getMaster] getName]]
    set slew   0.0
    foreach cell [lrange $sizes [expr {max($start, 0)}] end] {
        if {$cell ne [[$driver getMaster] getName]} {
            $driver swapMaster [$db findMaster $cell]
            incr upsized
        }
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        if {$slew <= $::env(SPARE_LEAF_SLEW)} break
    }
    if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew [$driver getName]] }
}
puts [format "Clock tree: %d resizes on spare flop leaves, worst estimated slew %.1f ps at the slow corner (%s)" \
    $upsized {*}$worst_slew]

# ----------------------------------------------------------------------------
# SRAM clock leaves
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own, so that no register shares
# its leaf. The buffer taps one of the CLOCK_MACRO_FEEDS nets of the
# ungated tree that pass nearest the pin, beside that net's nearest load,
# and is sized to meet the registers' mean. The tree sizes each driver for
# its own loads only: in run r4, 12 SRAM leaves on one net of a BUFx3
# pulled its slew to 220 ps and clocked 50 port registers below it 110 ps
# late. Every choice is therefore timed at a register side load of its
# feed, and one that moves that load by more than CLOCK_FEED_SHIFT ps is
# taken only where no other remains. Slew comes first: run r6 sized a leaf
# for the mean alone and gave an SRAM clock pin 84.4 ps of slew.
estimate_parasitics -placement

# Keys compared element by element, the first difference deciding
proc better {key other} {
    foreach a $key b $other {
        if {$a < $b} { return 1 }
        if {$a > $b} { return 0 }
    }
    return 0
}

# Clock arrival at a pin, midway between early and late, at one corner
# Nothing where the pin has no timed rising clk arrival
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# One load of the feed net that leads to registers, with its arrival now
proc feed_witness {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [regexp {^clk_(macro|spare)_} [[$iterm getInst] getName]]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [clock_arrival $pin slow]
        if {$arrival ne ""} { return [list $pin $arrival] }
    }
    return ""
}

set corners {slow fast}
set means {}
foreach corner $corners { dict set means $corner [mean_clock_arrival $::env(CLOCK_PORT) $corner] }

# SRAM clock pins, each with the name of its buffer, {pin name}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[[$inst findITerm $::env(MACRO_CLOCK_PIN)] getNet] ne "NULL"} continue
    lappend macros $inst
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macros [lmap inst $macros { list [$inst findITerm $::env(MACRO_CLOCK_PIN)] clk_macro_leaf }]

# Feeds: nets of the ungated tree, each with the load nearest the SRAM's
# clock pin, {net load distance}
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_root_of $net] ne $::env(CLOCK_PORT)} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[regexp {^clk_(macro|spare)_} [[$driver getInst] getName]]} continue
    if {[clock_port_of [$driver getInst]] eq $::env(CLOCK_PORT)} { lappend tree_nets $net }
}
puts "Clock tree: [llength $tree_nets] ungated nets may feed SRAM leaves"
set witnesses {}
set options   {}
foreach entry $macros {
    lassign $entry pin
    lassign [$pin getAvgXY] found x y
    set feeds {}
    foreach net $tree_nets {
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found lx ly
            if {!$found} continue
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list [$iterm getInst] $distance] }
        }
        if {$nearest ne ""} { lappend feeds [list $net {*}$nearest] }
    }
    set feeds [lrange [lsort -real -index 2 $feeds] 0 [expr {$::env(CLOCK_MACRO_FEEDS) - 1}]]
    foreach feed $feeds {
        set net [lindex $feed 0]
        if {![dict exists $witnesses $net]} { dict set witnesses $net [feed_witness $net] }
    }
    dict set options $pin $feeds
}
if {![llength $tree_nets]} { utl::error FLW 930 "No net of the register tree was found for the SRAMs." }

set report [open $::env(REPORTS_DIR)/4_macro_clocks.txt w]
puts $report [format "%-48s %-20s %-28s %-5s %8s %8s %8s %8s" "SRAM clock pin" "leaf cell" "feed" "at" "slow ps" "fast ps" "feed ps" "slew ps"]
puts $report [format "%-48s %-20s %-28s %-5s %8.1f %8.1f" "register mean" "" "" "" [dict get $means slow] [dict get $means fast]]
set index 0
foreach entry $macros {
    lassign $entry pin prefix
    set name   "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(MACRO_LEAF_CELLS) 0]] ${prefix}_$index]
    set net    [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set input [$buffer findITerm A]

    # Beside the feed's nearest load, or beside the SRAM's pin, which keeps
    # the leaf's own wire short. The pin lies on the edge that faces the
    # channel, and the buffer just outside the halo.
    set macro [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    set outside [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
        set beside_pin [list [expr {[$macro xMin] - $outside - [[$buffer getMaster] getWidth]}] $pin_y]
    } else {
        set beside_pin [list [expr {[$macro xMax] + $outside}] $pin_y]
    }

    # Best by (slew over the limit, arrival beyond CLOCK_MACRO_OFF of the
    # mean, feed moved beyond the limit, farthest corner from the mean). In
    # run r13 two banks took the root's net, 213 ps before the mean.
    set best ""
    set trials {}
    foreach option [dict get $options $pin] {
        lassign $option feed load distance
        lappend trials [list $feed $load [list [[$load getBBox] xMin] [[$load getBBox] yMin]] load]
        lappend trials [list $feed $load $beside_pin pin]
    }
    foreach trial $trials {
        lassign $trial feed load spot spot_kind
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $feed
        $buffer setLocation {*}$spot
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        lassign [dict get $witnesses $feed] witness before
        foreach cell $::env(MACRO_LEAF_CELLS) {
            $buffer swapMaster [$db findMaster $cell]
            set now   [expr {$witness eq "" ? "" : [clock_arrival $witness slow]}]
            set shift [expr {$now eq "" ? 0.0 : $now - $before}]
            set worst 0.0
            set arrivals {}
            foreach corner $corners {
                set arrival [clock_arrival $name $corner]
                if {$arrival eq ""} { set arrival 1e6 }
                lappend arrivals $arrival
                set worst [expr {max($worst, abs($arrival - [dict get $means $corner]))}]
            }
            set slew [get_property [get_pins $name] slew_max_rise]
            set key [list [expr {$slew > $::env(CLOCK_LEAF_SLEW)}] [expr {$worst > $::env(CLOCK_MACRO_OFF)}] \
                         [expr {$shift > $::env(CLOCK_FEED_SHIFT)}] $worst]
            if {$best eq "" || [better $key [lindex $best 0]]} {
                set best [list $key $spot $spot_kind $feed $cell $shift $slew {*}$arrivals]
            }
        }
    }
    lassign $best key spot spot_kind feed cell shift slew slow fast
    $input disconnect
    $input connect $feed
    $buffer setLocation {*}$spot
    $buffer swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    puts $report [format "%-48s %-20s %-28s %-5s %8.1f %8.1f %8.1f %8.1f" $name $cell [$feed getName] $spot_kind \
        $slow $fast $shift $slew]
    incr index
}
close $report

# ----------------------------------------------------------------------------
# Drivers of crowded feeds
# ----------------------------------------------------------------------------
# Where no feed met every limit, an SRAM leaf took one that moves its
# registers by more than CLOCK_FEED_SHIFT, and several leaves on one feed
# add up. With CLOCK_FEED_RESIZE set, the driver of such a feed takes the
# size that brings its witness nearest the arrival it had before the SRAM
# leaves, feeds nearest the root first, so that the leaf resizing below
# starts from a balanced tree again.
if {[info exists ::env(CLOCK_FEED_RESIZE)] && $::env(CLOCK_FEED_RESIZE)} {
    estimate_parasitics -placement
    set feeds {}
    foreach inst [$block getInsts] {
        if {![string match clk_macro_leaf_* [$inst getName]]} continue
        set feed [[$inst findITerm A] getNet]
        set driver [[driver_of $feed] getInst]
        set at [clock_arrival "[$driver getName]/A" slow]
        if {![dict exists $feeds $feed] && $at ne ""} { dict set feeds $feed $at }
    }
    set resized_feeds 0
    foreach {feed at} [lsort -stride 2 -index 1 -real $feeds] {
        if {![dict exists $witnesses $feed]} continue
        lassign [dict get $witnesses $feed] witness before
        if {$witness eq ""} continue
        set shift [expr {[clock_arrival $witness slow] - $before}]
        if {$shift <= $::env(CLOCK_FEED_SHIFT)} continue
        set driver [[driver_of $feed] getInst]
        set first  [[$driver getMaster] getName]
        set sizes  $::env(SPARE_LEAF_CELLS)
        set best   [list [expr {abs($shift)}] $first]
        foreach cell [lrange $sizes [expr {max([lsearch -exact $sizes $first], 0)}] end] {
            $driver swapMaster [$db findMaster $cell]
            set trial [expr {[clock_arrival $witness slow] - $before}]
            if {abs($trial) < [lindex $best 0]} { set best [list [expr {abs($trial)}] $cell] }
        }
        $driver swapMaster [$db findMaster [lindex $best 1]]
        set after [expr {[clock_arrival $witness slow] - $before}]
        puts [format "Clock tree: feed %s moved %.1f ps by its SRAM leaves, driver %s from %s to %s, %+.1f ps left" \
            [$feed getName] $shift [$driver getName] $first [lindex $best 1] $after]
        incr resized_feeds
    }
    set worst {0.0 ""}
    foreach entry $macros {
        set pin  [lindex $entry 0]
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        foreach corner $corners {
            set off [expr {[clock_arrival $name $corner] - [dict get $means $corner]}]
            if {abs($off) > abs([lindex $worst 0])} { set worst [list $off "$name, $corner"] }
        }
    }
    puts [format "Clock tree: %d feed drivers resized for their SRAM leaves, worst SRAM clock pin %+.1f ps from the mean (%s)" \
        $resized_feeds {*}$worst]
}

# ----------------------------------------------------------------------------
# Leaves of port registers
# ----------------------------------------------------------------------------
proc mean_of {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A leaf whose port registers arrive more than CLOCK_PORT_LEAF_OFF ps from
# the mean at the slow corner takes the size that brings them nearest it
estimate_parasitics -placement
set mean    [dict get $means slow]
set resized 0
set worst   {0.0 ""}
foreach leaf $register_leaves {
    set net  [lindex $leaf 2]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[dict exists $port_registers [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[[$iterm getInst] getName]/CLK"
        }
    }
    if {![llength $pins]} continue
    set driver [lindex $leaf 3]
    set off    [expr {[mean_of [lmap pin $pins { clock_arrival $pin slow }]] - $mean}]
    if {abs($off) > $::env(CLOCK_PORT_LEAF_OFF)} {
        set best  [list [expr {abs($off)}] [[$driver getMaster] getName]]
        set cells $::env(SPARE_LEAF_CELLS)
        if {[dict exists $spares_on $net]} {
            # Sized up for its spare flops' slew, the leaf keeps that size or more
            set cells [lrange $cells [lsearch -exact $cells [[$driver getMaster] getName]] end]
        }
        foreach cell $cells {
            $driver swapMaster [$db findMaster $cell]
            set trial [expr {[mean_of [lmap pin $pins { clock_arrival $pin slow }]] - $mean}]
            if {abs($trial) < [lindex $best 0]} { set best [list [expr {abs($trial)}] $cell] }
        }
        $driver swapMaster [$db findMaster [lindex $best 1]]
        set off [lindex $best 0]
        incr resized
    }
    if {abs($off) > [lindex $worst 0]} { set worst [list [expr {abs($off)}] [$driver getName]] }
}
puts [format "Clock tree: %d port register leaves resized, worst leaf mean %.1f ps from the mean at the slow corner (%s)" \
    $resized {*}$worst]
set_dont_touch [get_cells {clk_macro_leaf_*}]
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_restitch.tcl]

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------
# Hold buffers may be the kit's delay cells, which the platform's *xp*
# pattern bars. Thousands of SRAM and port inputs need about 50 ps each.
source [file join [file dirname [info script]] hold_margins.tcl]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# DEF and reports
# ----------------------------------------------------------------------------
write_def $::env(RESULTS_DIR)/4_cts.def
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing 4_cts
report_design_area
