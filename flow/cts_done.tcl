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
# Spare flops on the leaf of a nearby working register
# ----------------------------------------------------------------------------
# The clk tree has few ungated leaves, and most lie far from the west and
# south edges. Hung on the nearest of them, three spare flops pulled one
# leaf's slew to 300 ps. A spare flop takes the nearest ungated leaf
# within reach, else the nearest gated one, and a leaf takes at most
# SPARE_FLOPS_PER_LEAF of them.
set ungated_reach [expr {30 * $dbu}]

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

set ungated_nets {}
foreach leaf $leaves { dict set ungated_nets [[$leaf findITerm Y] getNet] 1 }
set sinks {}
set roots {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {![dict exists $roots $net]} { dict set roots $net [clock_root_of $net] }
    if {[dict get $roots $net] ne $::env(CLOCK_PORT)} continue
    lappend sinks [list {*}[centre_of [$inst getBBox]] $net [dict exists $ungated_nets $net]]
}

set spares_on {}
set hung {0 0}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_SDF} [$inst getName]]} continue
    lassign [centre_of [$inst getBBox]] x y
    set distances [lmap sink $sinks { expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)} }]
    set order [lsort -real -indices $distances]
    set chosen ""
    foreach pass {ungated any} {
        foreach index $order {
            lassign [lindex $sinks $index] sink_x sink_y net ungated
            if {$pass eq "ungated" && (!$ungated || [lindex $distances $index] > $ungated_reach)} continue
            if {![dict exists $spares_on $net] || [dict get $spares_on $net] < $::env(SPARE_FLOPS_PER_LEAF)} {
                set chosen [list $net $ungated]
                break
            }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} { utl::error FLW 932 "No register leaf has room for [$inst getName]." }
    lassign $chosen net ungated
    [$inst findITerm CLK] connect $net
    dict incr spares_on $net
    lset hung $ungated [expr {[lindex $hung $ungated] + 1}]
}
puts "Clock tree: spare flops hung on [dict size $spares_on] register leaves, [lindex $hung 1] ungated and [lindex $hung 0] gated"

# ----------------------------------------------------------------------------
# SRAM clock leaves
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside the nearest ungated
# leaf driver, so that no register shares its leaf.
set macro_leaves {}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    if {[$pin getNet] ne "NULL"} continue
    lassign [centre_of [$pin getBBox]] x y

    set best ""
    set nearest 1e12
    foreach leaf $leaves {
        lassign [centre_of [$leaf getBBox]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $nearest} { set nearest $distance; set best $leaf }
    }
    if {$best eq ""} { utl::error FLW 930 "No leaf driver of the register tree was found for [$inst getName]." }

    # Feeds: the net into that leaf driver and the one a level above it
    set feeds [list [input_net $best]]
    set above [driver_of [lindex $feeds 0]]
    if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
        lappend feeds [input_net [$above getInst]]
    }

    set buffer [odb::dbInst_create $block [$best getMaster] clk_macro_leaf_$index]
    set net    [odb::dbNet_create $block clk_macro_leaf_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $feeds 0]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [[$best getBBox] xMin] [[$best getBBox] yMin]
    $buffer setPlacementStatus PLACED
    lappend macro_leaves [list $buffer $pin $feeds]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 931 "No rising clk arrival at $pin."
    }
    expr {($early + $late) / 2.0}
}

# Feed and size whose arrival lies nearest the registers' mean at both corners
set corners {slow fast}
set means {}
foreach corner $corners { dict set means $corner [mean_clock_arrival $::env(CLOCK_PORT) $corner] }
set report [open $::env(REPORTS_DIR)/4_macro_clocks.txt w]
puts $report [format "%-48s %-20s %5s %10s %10s" "SRAM clock pin" "leaf cell" "level" "slow ps" "fast ps"]
puts $report [format "%-48s %-20s %5s %10.1f %10.1f" "register mean" "" "" [dict get $means slow] [dict get $means fast]]
foreach entry $macro_leaves {
    lassign $entry buffer pin feeds
    set input [$buffer findITerm A]
    set name  [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set best  ""
    foreach feed $feeds level {1 2} {
        if {$feed eq ""} continue
        $input disconnect
        $input connect $feed
        foreach cell $::env(MACRO_LEAF_CELLS) {
            $buffer swapMaster [$db findMaster $cell]
            set worst 0.0
            set arrivals {}
            foreach corner $corners {
                set arrival [clock_arrival $name $corner]
                lappend arrivals $arrival
                set worst [expr {max($worst, abs($arrival - [dict get $means $corner]))}]
            }
            if {$best eq "" || $worst < [lindex $best 0]} { set best [list $worst $feed $cell $level {*}$arrivals] }
        }
    }
    lassign $best worst feed cell level slow fast
    $input disconnect
    $input connect $feed
    $buffer swapMaster [$db findMaster $cell]
    puts $report [format "%-48s %-20s %5d %10.1f %10.1f" $name $cell $level $slow $fast]
}
close $report
set_dont_touch [get_cells clk_macro_leaf_*]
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
