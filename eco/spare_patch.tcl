# ============================================================================
# spare_patch.tcl : map a patch netlist onto placed spare cells
# ============================================================================
# A stage script binds the patch ports to nets of the block and calls
# patch_apply. Spare cells are found by their names, spare_<group>_<cell>_<k>,
# and are free while every input sits on a tie net and no output is used.

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_tie_net {net} {
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# True where a clock pin reaches the core clock port through buffers and
# inverters alone. Clock tree synthesis hangs spare flops on the nearest
# leaf, gated ones included, and a register on a gated leaf holds whenever
# that gate is off.
proc clock_ungated {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $::env(ECO_CLOCK_PORT)}] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} { return 0 }
        set iterm [$driver findITerm A]
    }
    return 0
}

# A spare is free while its inputs are tied and its outputs drive nothing.
# A spare flop's QN feeds the next scan input, so only D counts there, and
# it must sit on an ungated clock leaf.
proc spare_free {inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        return [expr {[is_tie_net [[$inst findITerm D] getNet]] && [clock_ungated [$inst findITerm CLK]]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { return 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

proc free_spares {} {
    set spares {}
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_\d+_} [$inst getName]]} continue
        if {[string match TIELO* [[$inst getMaster] getName]]} continue
        if {[spare_free $inst]} { dict lappend spares [[$inst getMaster] getName] $inst }
    }
    return $spares
}

# A spare flop's QN net already runs to the next scan input. A flop is chosen
# by the star length of its QN net, to the points it is to reach and to the
# scan input, because its weak output pays for every fF. A gate is chosen by
# its distance from the mean of its points.
proc spare_cost {inst points} {
    lassign [centre $inst] sx sy
    if {![string match SDF* [[$inst getMaster] getName]]} {
        lassign [mean $points] x y
        return [expr {hypot($sx - $x, $sy - $y)}]
    }
    set qn [[$inst findITerm QN] getNet]
    if {$qn ne "NULL"} {
        foreach iterm [$qn getITerms] {
            if {[$iterm isInputSignal]} { lappend points [centre [$iterm getInst]] }
        }
    }
    set length 0.0
    foreach point $points {
        set length [expr {$length + abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy)}]
    }
    return $length
}

proc nearest_spare {spares master points} {
    if {![dict exists $spares $master]} { utl::error ECO 1 "No free spare $master is left." }
    set best ""
    foreach inst [dict get $spares $master] {
        set cost [spare_cost $inst $points]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst] }
    }
    if {$best eq ""} { utl::error ECO 2 "No free spare $master is left." }
    return [lindex $best 1]
}

proc take_spare {spares_name inst} {
    upvar $spares_name spares
    set master [[$inst getMaster] getName]
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $inst]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Drivers and moved loads of the nets that a later stage substitutes.
# Spares within ECO_RESERVE um of them, flops included, are kept for that
# stage's timed gates and the flops beside them, because a comparison gate
# or flop of this stage would push them a group further out.
proc reserved_points {names} {
    set points {}
    foreach name $names {
        foreach entry $::match($name) {
            lassign $entry net_name inverted pins
            set net [$::block findNet $net_name]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
                }
            }
            foreach pin $pins {
                set inst [$::block findInst [lindex $pin 0]]
                if {$inst ne "NULL"} { lappend points [centre $inst] }
            }
        }
    }
    return $points
}

proc near_reserved {inst reserved} {
    set radius [expr {$::env(ECO_RESERVE) * $::dbu}]
    lassign [centre $inst] x y
    foreach point $reserved {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $radius} { return 1 }
    }
    return 0
}

# Anchors arrive as {cell ports}: the cell sits at the mean of the block
# points of those ports, or midway between two such means for {cell ports
# ports}
proc anchor_points {fixed anchors} {
    set points {}
    foreach entry $anchors {
        set means {}
        foreach ports [lrange $entry 1 end] {
            set block_points {}
            foreach port $ports {
                if {![dict exists $fixed $port]} { utl::error ECO 6 "Anchor port $port has no block point." }
                lappend block_points {*}[dict get $fixed $port]
            }
            lappend means [mean $block_points]
        }
        lappend points [list [lindex $entry 0] [mean $means]]
    }
    return $points
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Patch mapping
# ----------------------------------------------------------------------------
# A patch flop takes a spare flop's D and QN alone: the spare keeps its clock
# leaf, scan enable and scan input, and its QN net, which runs on to the next
# scan input, becomes the patch net.
proc patch_pins {master pins} {
    if {![string match SDF* $master]} { return $pins }
    set kept {}
    foreach pin {D QN} {
        if {[dict exists $pins $pin]} { dict set kept $pin [dict get $pins $pin] }
    }
    return $kept
}

# Patch cells named *timed_* carry the timed paths. They are mapped first,
# each towards the block pins of its timed nets only (nets that touch no
# other kind of patch cell), so that a register output or a counter never
# pulls them off the line between driver and loads.
proc patch_place {patch_cells fixed late reserved anchors} {
    set nets_of {}
    set cells_on {}
    set masters {}
    set output_of {}
    set feeds_timed {}
    foreach cell $patch_cells {
        lassign $cell name master pins
        dict set masters $name $master
        if {[dict exists $pins QN]} { dict set output_of $name [dict get $pins QN] }
        dict for {pin net} [patch_pins $master $pins] {
            dict lappend nets_of $name $net
            dict lappend cells_on $net $name
        }
    }
    set timed {}
    foreach name [dict keys $masters] {
        if {[string match *timed_* $name]} { dict set timed $name 1 }
    }
    set timed_nets {}
    dict for {net names} $cells_on {
        set all 1
        foreach name $names {
            if {![dict exists $timed $name]} { set all 0 }
        }
        if {$all} { dict set timed_nets $net 1 }
    }

    # Flops whose QN feeds timed cells
    set feeders {}
    dict for {name master} $masters {
        if {![string match SDF* $master] || ![dict exists $output_of $name]} continue
        foreach neighbour [dict get $cells_on [dict get $output_of $name]] {
            if {[dict exists $timed $neighbour]} { dict set feeders $name 1 }
        }
    }

    # Anchored cells: a list of {cell point}, in the order in which they
    # take their spares, cells named by the end of their patch names
    set order {}
    set seen {}
    set anchored {}
    foreach entry $anchors {
        lassign $entry suffix point
        set found 0
        foreach name [dict keys $masters] {
            if {[string match *$suffix $name] && ![dict exists $anchored $name]} {
                dict set anchored $name $point
                dict set seen $name 1
                lappend order $name
                set found 1
            }
        }
        if {!$found} { utl::error ECO 5 "No patch cell ends in $suffix." }
    }

    # Then timed cells outwards from the late ports, the flops that feed
    # them, and the rest outwards from what is already ordered
    set frontier $late
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {![dict exists $cells_on $net]} continue
            foreach name [dict get $cells_on $net] {
                if {[dict exists $seen $name] || ![dict exists $timed $name]} continue
                dict set seen $name 1
                lappend order $name
                lappend next {*}[dict get $nets_of $name]
            }
        }
        set frontier $next
    }
    foreach name [dict keys $feeders] {
        dict set seen $name 1
        lappend order $name
    }

    set frontier {}
    foreach name $order { lappend frontier {*}[dict get $nets_of $name] }
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {![dict exists $cells_on $net]} continue
            foreach name [dict get $cells_on $net] {
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                lappend order $name
                lappend next {*}[dict get $nets_of $name]
            }
        }
        set frontier $next
    }
    foreach name [dict keys $masters] {
        if {![dict exists $seen $name]} { lappend order $name }
    }

    set all_points [concat {*}[dict values $fixed]]
    foreach name [dict keys $masters] { dict set position $name [mean $all_points] }
    dict for {name point} $anchored { dict set position $name $point }

    set spares [free_spares]
    set placed {}
    foreach name $order {
        for {set round 0} {$round < 20} {incr round} {
            foreach other [dict keys $masters] {
                if {[dict exists $placed $other] || [dict exists $anchored $other]} continue
                # A flop that feeds timed cells sits by them
                set feeds {}
                if {[string match SDF* [dict get $masters $other]]} {
                    foreach neighbour [dict get $cells_on [dict get $output_of $other]] {
                        if {[dict exists $timed $neighbour]} { lappend feeds [dict get $position $neighbour] }
                    }
                }
                if {[llength $feeds] > 0} {
                    dict set feeds_timed $other $feeds
                    dict set position $other [mean $feeds]
                    continue
                }
                set points {}
                foreach net [dict get $nets_of $other] {
                    if {[dict exists $timed $other] && ![dict exists $timed_nets $net]} continue
                    set net_points {}
                    if {[dict exists $fixed $net]} { lappend net_points {*}[dict get $fixed $net] }
                    foreach neighbour [dict get $cells_on $net] {
                        if {$neighbour ne $other} { lappend net_points [dict get $position $neighbour] }
                    }
                    if {[llength $net_points] > 0} { lappend points [mean $net_points] }
                }
                if {[llength $points] > 0} { dict set position $other [mean $points] }
            }
        }
        set choices $spares
        if {![dict exists $timed $name]} {
            set master [dict get $masters $name]
            if {[dict exists $choices $master]} {
                set open {}
                foreach inst [dict get $choices $master] {
                    if {![near_reserved $inst $reserved]} { lappend open $inst }
                }
                dict set choices $master $open
            }
        }
        set points [list [dict get $position $name]]
        if {[dict exists $feeds_timed $name]} { set points [dict get $feeds_timed $name] }
        set spare [nearest_spare $choices [dict get $masters $name] $points]
        take_spare spares $spare
        dict set placed $name $spare
        dict set position $name [centre $spare]
    }
    return $placed
}

# inputs:    port -> net of the block
# outputs:   port -> list of iterms that the new net drives
# late:      ports on the timed paths
# registers: patch flop -> {B0 register name, 1 where it holds the complement}
# reserved:  points whose nearby spares only timed gates may take
proc patch_apply {stage patch_cells inputs outputs late registers reserved record {anchors {}}} {
    # Points of the block on each patch net
    set fixed {}
    dict for {port net} $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend fixed $port [centre [$iterm getInst]] }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            dict lappend fixed $port [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    dict for {port loads} $outputs {
        foreach iterm $loads { dict lappend fixed $port [centre [$iterm getInst]] }
    }
    set placed [patch_place $patch_cells $fixed $late $reserved [anchor_points $fixed $anchors]]

    # Nets: ports keep the block's nets, flop outputs keep the scan nets,
    # other inner nets and the outputs are new
    set net_of $inputs
    foreach cell $patch_cells {
        lassign $cell name master pins
        if {![string match SDF* $master]} continue
        set spare [dict get $placed $name]
        set qn [[$spare findITerm QN] getNet]
        if {$qn eq "NULL"} { utl::error ECO 4 "Spare flop [$spare getName] has no scan net on QN." }
        dict set net_of [dict get $pins QN] $qn
    }
    foreach cell $patch_cells {
        lassign $cell name master pins
        dict for {pin net} [patch_pins $master $pins] {
            if {[dict exists $net_of $net]} continue
            set net_name "b0_${stage}_[string trim [regsub -all {[^A-Za-z0-9]+} $net _] _]"
            set new [odb::dbNet_create $::block $net_name]
            if {$new eq "NULL"} { utl::error ECO 3 "Net $net_name exists already." }
            dict set net_of $net $new
        }
    }

    # Spares leave their ties and join the patch
    set touched {}
    set out [open $record a]
    foreach cell $patch_cells {
        lassign $cell name master pins
        set spare [dict get $placed $name]
        $spare setDoNotTouch 0
        dict for {pin net} [patch_pins $master $pins] {
            set iterm [$spare findITerm $pin]
            set new [dict get $net_of $net]
            set old [$iterm getNet]
            if {$old eq $new} {
                dict set touched [$new getName] $new
                continue
            }
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set touched [$old getName] $old
            }
            $iterm connect $new
            dict set touched [$new getName] $new
        }
        $spare setDoNotTouch 1
        lassign [centre $spare] x y
        if {[dict exists $registers $name]} {
            lassign [dict get $registers $name] register inverted
            puts $out [format "%-8s %-28s %-34s %8.2f %8.2f %s" register [$spare getName] $register \
                [expr {$x / $::dbu}] [expr {$y / $::dbu}] [expr {$inverted ? "inverted" : "true"}]]
        } else {
            puts $out [format "%-8s %-28s %-34s %8.2f %8.2f" $stage [$spare getName] $name \
                [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
        }
    }
    close $out

    # Loads of the substituted nets move to the patch outputs
    dict for {port loads} $outputs {
        set new [dict get $net_of $port]
        foreach iterm $loads {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $new
            dict set touched [$old getName] $old
            utl::info ECO 10 "[iterm_name $iterm] moves from [$old getName] to [$new getName]."
        }
    }
    return [dict values $touched]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets alone
# ----------------------------------------------------------------------------
proc route_nets {nets report} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -or_seed 1 -droute_end_iter 64 -verbose 1
}
