# ============================================================================
# scan_restitch.tcl : scan chains reordered along the clock leaves
# ============================================================================
# The chains were stitched by location before the tree existed. A hop
# between two leaves carries their skew into the SI hold check, which cost
# thousands of hold buffers (run r2: 7,028 on scan inputs). Each chain now
# visits its flops leaf by leaf, so most hops stay on one leaf. Its first
# and last flop stay, which keeps the chain's ports and its end rules.
set block [ord::get_db_block]

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    return ""
}

# Next flop of a chain, through buffers that repair put on the scan net.
# Where SCAN_HOP_INVERTERS is set, repair may also have put pairs of
# inverters there: each branch of buffers and inverters is searched, and
# a flop is taken only behind an even count of inverters.
set ::hop_cells [expr {[info exists ::env(SCAN_HOP_INVERTERS)] && $::env(SCAN_HOP_INVERTERS)
                       ? {^(BUF|HB|INV)} : {^(BUF|HB)}}]
proc next_in_chain {net} {
    if {[regexp {INV} $::hop_cells]} { return [search_chain $net 0 0] }
    for {set depth 0} {$depth < 8} {incr depth} {
        set flop [scan_load $net]
        if {$flop ne ""} { return $flop }
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}
proc search_chain {net depth inverted} {
    set flop [scan_load $net]
    if {$flop ne ""} { return [expr {$inverted ? "" : $flop}] }
    if {$depth >= 8} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp $::hop_cells $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set flop [search_chain $output [expr {$depth + 1}] [expr {$inverted ^ [string match INV* $master]}]]
        if {$flop ne ""} { return $flop }
    }
    return ""
}
# A buffer left with no load goes, and so does its input's, back to the chain
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![regexp $::hop_cells [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc position {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Members from the point given, each next one the nearest left
proc nearest_walk {members from} {
    set walk {}
    while {[llength $members]} {
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $members]} {incr index} {
            set d [distance $from [position [lindex $members $index]]]
            if {$d < $best_distance} { set best $index; set best_distance $d }
        }
        set inst [lindex $members $best]
        lappend walk $inst
        set from [position $inst]
        set members [lreplace $members $best $best]
    }
    return $walk
}

set before_hops 0
set after_hops  0
set chains_done 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    set flop [next_in_chain $net]
    set order {}
    while {$flop ne "" && [llength $order] < 100000} {
        lappend order $flop
        set flop [next_in_chain [[$flop findITerm QN] getNet]]
    }
    if {[llength $order] < 3} continue

    # Chains of one clock only, and that clock's ungated leaves
    set leaf_of {}
    set leaves  {}
    set mixed   0
    foreach inst $order {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} { set mixed 1; break }
        dict set leaf_of $inst [$clock_net getName]
        dict lappend leaves [$clock_net getName] $inst
    }
    if {$mixed || [dict size $leaves] < 2} continue

    set first [lindex $order 0]
    set last  [lindex $order end]
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[dict get $leaf_of [lindex $order $index]] ne [dict get $leaf_of [lindex $order [expr {$index - 1}]]]} {
            incr before_hops
        }
    }

    # Leaves in nearest order from the first flop's, the last flop's leaf last
    set first_leaf [dict get $leaf_of $first]
    set last_leaf  [dict get $leaf_of $last]
    set pending    [dict remove $leaves $first_leaf $last_leaf]
    set from       [position $first]
    set members    [lsearch -all -inline -not -exact [dict get $leaves $first_leaf] $first]
    if {$first_leaf eq $last_leaf} { set members [lsearch -all -inline -not -exact $members $last] }
    set result     [list $first {*}[nearest_walk $members $from]]
    set from       [position [lindex $result end]]
    while {[dict size $pending]} {
        set best ""
        set best_distance 1e18
        dict for {leaf group} $pending {
            foreach inst $group {
                set d [distance $from [position $inst]]
                if {$d < $best_distance} { set best $leaf; set best_distance $d }
            }
        }
        set walk   [nearest_walk [dict get $pending $best] $from]
        set result [concat $result $walk]
        set from   [position [lindex $result end]]
        set pending [dict remove $pending $best]
    }
    if {$first_leaf ne $last_leaf} {
        set members [lsearch -all -inline -not -exact [dict get $leaves $last_leaf] $last]
        set result  [concat $result [nearest_walk $members $from]]
    }
    lappend result $last
    if {[llength $result] != [llength $order]} {
        utl::error FLW 950 "Scan chain $chain lost flops in its new order ([llength $result] of [llength $order])."
    }

    # Each flop's SI from the QN of the one before
    for {set index 1} {$index < [llength $result]} {incr index} {
        set inst   [lindex $result $index]
        set source [[[lindex $result [expr {$index - 1}]] findITerm QN] getNet]
        set input  [$inst findITerm SI]
        set old    [$input getNet]
        if {$old eq $source} continue
        $input disconnect
        $input connect $source
        drop_unloaded $old
    }
    for {set index 1} {$index < [llength $result]} {incr index} {
        if {[dict get $leaf_of [lindex $result $index]] ne [dict get $leaf_of [lindex $result [expr {$index - 1}]]]} {
            incr after_hops
        }
    }
    incr chains_done
}
puts "Scan: $chains_done chains reordered along the clock leaves, hops between leaves $before_hops before and $after_hops after"
