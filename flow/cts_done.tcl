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

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Ends of timed paths from the inputs and starts of paths to the outputs,
# registers behind logic included. Paths under a delay limit (the resets)
# and inputs held by case analysis add none.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $::env(CLOCK_PORTS)} { lappend inputs $port }
    }
    set registers {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_path_delay]} continue
        set pin [get_property $end endpoint]
        if {[$pin is_top_level_port]} continue
        dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
    return $registers
}

# ----------------------------------------------------------------------------
# Spare flops on the nearest leaf driver
# ----------------------------------------------------------------------------
# A spare flop takes the leaf driver nearest its clock pin, gated or not,
# so that its own wire stays short. Chosen by the nearest working register
# instead, spare flops ended up to 115 um from their driver at 74 ps of
# slew. Leaves that clock a port register take none, because the added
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

# Spare groups out of CLOCK_SPARE_REACH of every such leaf, along the east
# edge, get a pair of buffers: one beside the nearest leaf driver, on that
# driver's input net, and one at the group that drives its flops. The long
# wire between them then loads neither the tree nor a working register.
set reach     [expr {$::env(CLOCK_SPARE_REACH) * $dbu}]
set spares_on {}
set far       {}
set farthest  0
set chain_ends {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_SDF} [$inst getName] -> group]} continue
    set pin [$inst findITerm CLK]
    lassign [centre_of [$inst getBBox]] x y
    if {[dict exists $port_registers [$inst getName]]} {
        lappend chain_ends [list $inst $x $y]
        continue
    }
    set distances [lmap leaf $spare_leaves { expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)} }]
    set order [lsort -real -indices $distances]
    if {[lindex $distances [lindex $order 0]] > $reach} {
        dict lappend far $group [list $inst [lindex $spare_leaves [lindex $order 0] 3]]
        continue
    }
    set chosen ""
    foreach index $order {
        set net [lindex $spare_leaves $index 2]
        if {[lindex $distances $index] > $reach} break
        if {![dict exists $spares_on $net] || [dict get $spares_on $net] < $::env(SPARE_FLOPS_PER_LEAF)} {
            set chosen $net
            set farthest [expr {max($farthest, [lindex $distances $index])}]
            break
        }
    }
    if {$chosen eq ""} {
        dict lappend far $group [list $inst [lindex $spare_leaves [lindex $order 0] 3]]
        continue
    }
    $pin connect $chosen
    dict incr spares_on $chosen
}

# A spare flop that ends a scan chain is a port register. It joins the
# nearest leaf driver, whatever that leaf clocks, so that it keeps the
# mean. A leaf of its own, tapped from the tree as an SRAM's is, left such
# a flop 160 um from its buffer along the east edge, at 250 ps of slew.
foreach end $chain_ends {
    lassign $end inst x y
    set distances [lmap leaf $register_leaves { expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)} }]
    set index [lindex [lsort -real -indices $distances] 0]
    [$inst findITerm CLK] connect [lindex $register_leaves $index 2]
    set farthest [expr {max($farthest, [lindex $distances $index])}]
}
puts "Clock tree: [llength $chain_ends] spare flops end scan chains and hang on the nearest leaf"
puts [format "Clock tree: spare flops hung on %d leaves, at most %.1f um from their driver" \
    [dict size $spares_on] [expr {$farthest / double($dbu)}]]

set index 0
dict for {group members} $far {
    lassign [lindex $members 0] first leaf
    set tap  [odb::dbInst_create $block [$db findMaster $::env(CLOCK_SPARE_TAP_CELL)] clk_spare_tap_$index]
    set end  [odb::dbInst_create $block [$db findMaster $::env(SMALL_CLOCK_CELL)] clk_spare_leaf_$index]
    set wire [odb::dbNet_create $block clk_spare_tap_net_$index]
    set net  [odb::dbNet_create $block clk_spare_leaf_net_$index]
    $wire setSigType CLOCK
    $net setSigType CLOCK
    [$tap findITerm A] connect [input_net $leaf]
    [$tap findITerm Y] connect $wire
    [$end findITerm A] connect $wire
    [$end findITerm Y] connect $net
    foreach member $members { [[lindex $member 0] findITerm CLK] connect $net }
    $tap setLocation [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]
    $end setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
    $tap setPlacementStatus PLACED
    $end setPlacementStatus PLACED
    incr index
}
puts "Clock tree: $index spare groups out of reach got a buffer pair"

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
# taken only where no other remains.
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 931 "No rising clk arrival at $pin."
    }
    expr {($early + $late) / 2.0}
}

# One load of the feed net that leads to registers, with its arrival now
proc feed_witness {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [regexp {^clk_(macro|spare)_} [[$iterm getInst] getName]]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        return [list $pin [clock_arrival $pin slow]]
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
puts $report [format "%-48s %-20s %-28s %8s %8s %8s" "SRAM clock pin" "leaf cell" "feed" "slow ps" "fast ps" "feed ps"]
puts $report [format "%-48s %-20s %-28s %8.1f %8.1f" "register mean" "" "" [dict get $means slow] [dict get $means fast]]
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

    # Best by (feed moved beyond the limit, farthest corner from the mean)
    set best ""
    foreach option [dict get $options $pin] {
        lassign $option feed load distance
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $feed
        $buffer setLocation [[$load getBBox] xMin] [[$load getBBox] yMin]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        lassign [dict get $witnesses $feed] witness before
        foreach cell $::env(MACRO_LEAF_CELLS) {
            $buffer swapMaster [$db findMaster $cell]
            set shift [expr {$witness eq "" ? 0.0 : [clock_arrival $witness slow] - $before}]
            set worst 0.0
            set arrivals {}
            foreach corner $corners {
                set arrival [clock_arrival $name $corner]
                lappend arrivals $arrival
                set worst [expr {max($worst, abs($arrival - [dict get $means $corner]))}]
            }
            set slew [get_property [get_pins $name] slew_max_rise]
            set key [list [expr {$shift > $::env(CLOCK_FEED_SHIFT) || $slew > $::env(CLOCK_LEAF_SLEW)}] $worst]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
                ([lindex $key 0] == [lindex $best 0 0] && $worst < [lindex $best 0 1])} {
                set best [list $key $load $feed $cell $shift {*}$arrivals]
            }
        }
    }
    lassign $best key load feed cell shift slow fast
    $input disconnect
    $input connect $feed
    $buffer setLocation [[$load getBBox] xMin] [[$load getBBox] yMin]
    $buffer swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    puts $report [format "%-48s %-20s %-28s %8.1f %8.1f %8.1f" $name $cell [$feed getName] $slow $fast $shift]
    incr index
}
close $report
set_dont_touch [get_cells {clk_macro_leaf_* clk_spare_*}]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------
# Hold buffers may be the kit's delay cells, which the platform's *xp*
# pattern bars. Thousands of SRAM and port inputs need about 50 ps each.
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
