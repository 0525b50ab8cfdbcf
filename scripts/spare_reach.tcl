# ============================================================================
# spare_reach.tcl : free spares by distance from the register file
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_256x34} { read_lef $platform/lef/$macro.lef }
read_def $::env(REACH_DEF)

set ::env(ECO_CLOCK_PORT) clk
source $::env(REACH_REPO)/eco/spare_patch.tcl

proc um {value} { expr {$value / double($::dbu)} }
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu} }

# Clock root and leaf net of a clock pin
proc clock_of {iterm} {
    set leaf [$iterm getNet]
    if {$leaf eq "NULL"} { return [list none none] }
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { return [list [$bterm getName] [$leaf getName]] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return [list undriven [$leaf getName]] }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CLKBUF|HB)} $master]} { return [list "gated:[$driver getName]" [$leaf getName]] }
        set iterm [$driver findITerm A]
    }
    return [list deep [$leaf getName]]
}

# Register file flops by domain
set flops {clk {} pclk {}}
set handshake {}
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match u_apb.* $name]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    lassign [clock_of $clock] root leaf
    dict lappend flops $root [centre $inst]
    if {[regexp {^u_apb\.(request|acknowledge|pending|apb_pready|apb_pslverr|u_sync_)} $name]} {
        lappend handshake [list $name [centre $inst] $root $leaf]
    }
}
foreach root [dict keys $flops] {
    set points [dict get $flops $root]
    if {[llength $points] == 0} continue
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    puts [format "REGS %-5s %4d flops, x %.1f..%.1f um, y %.1f..%.1f um, mean %.1f %.1f um" $root [llength $points] \
        [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
        [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] \
        [um [lindex [mean $points] 0]] [um [lindex [mean $points] 1]]]
}
foreach entry $handshake {
    lassign $entry name point root leaf
    puts [format "HANDSHAKE %-45s %7.2f %7.2f %-5s %s" $name [um [lindex $point 0]] [um [lindex $point 1]] $root $leaf]
}

# Pins that the fix moves, and the mean of the handshake flops
set moved {}
foreach pin [split $::env(REACH_PINS)] {
    lassign [split $pin /] name term
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { puts "FAIL spare_reach no instance $name"; exit 1 }
    lappend moved [centre $inst]
    puts [format "MOVED %-28s %7.2f %7.2f" $pin [um [lindex [centre $inst] 0]] [um [lindex [centre $inst] 1]]]
}
set anchor [mean [concat [lmap entry $handshake { lindex $entry 1 }] $moved]]
puts [format "ANCHOR mean of handshake flops and moved pins %.2f %.2f um" [um [lindex $anchor 0]] [um [lindex $anchor 1]]]

# pclk leaves
set pclk_leaves {}
foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_pclk [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set sinks [expr {[llength [$net getITerms]] - 1}]
            lappend pclk_leaves [list [$net getName] [centre $driver] $sinks [[$driver getMaster] getName]]
            puts [format "PCLK_LEAF %-22s %-22s %7.2f %7.2f %3d sinks" [$net getName] [[$driver getMaster] getName] \
                [um [lindex [centre $driver] 0]] [um [lindex [centre $driver] 1]] $sinks]
        }
    }
}

# Spares: distance to the nearest register file flop and to the anchor
set all_flops [concat {*}[dict values $flops]]
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} continue
    regsub {_ASAP7_.*$} $master {} type
    set point [centre $inst]
    set nearest 1e9
    foreach flop $all_flops { set nearest [expr {min($nearest, [distance $point $flop])}] }
    set state [expr {[spare_free $inst] ? "free" : "used"}]
    set extra ""
    if {[string match SDF* $master]} {
        lassign [clock_of [$inst findITerm CLK]] root leaf
        if {$state eq "used" && [is_tie_net [[$inst findITerm D] getNet]]} { set state gated }
        set to_pclk 1e9
        foreach pleaf $pclk_leaves { set to_pclk [expr {min($to_pclk, [distance $point [lindex $pleaf 1]])}] }
        set extra [format "root=%s leaf=%s to_pclk_leaf=%.1f" $root $leaf $to_pclk]
    }
    puts [format "SPARE %-24s %-8s %-5s %7.2f %7.2f near_regs=%.1f to_anchor=%.1f %s" $name $type $state \
        [um [lindex $point 0]] [um [lindex $point 1]] $nearest [distance $point $anchor] $extra]
}
puts "DONE spare_reach"
