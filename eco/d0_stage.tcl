# ============================================================================
# d0_stage.tcl : D0 stage, reset handshake on the routed C0 block
# ============================================================================
read_db $::env(ECO_INPUT_DB)
set_thread_count $::env(ECO_THREADS)
source [file join [file dirname [info script]] spare_patch.tcl]
source $::env(ECO_MATCH)
source $::env(D0_PATCH_DIR)/handshake_cells.tcl

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 60 "Net $name is not in the block." }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error ECO 61 "Instance $name is not in the block." }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error ECO 62 "[$inst getName]/$pin is not connected." }
    return $net
}

# Spares and B0's and C0's patch cells are held don't-touch, which also
# stops a pin from moving
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set ::touched [$net getName] $net
    utl::info ECO 63 "[iterm_name $iterm] moves from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]."
}

# True where a clock pin reaches the given port through buffers and inverters
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} { return "" }
        set iterm [$driver findITerm A]
    }
    return ""
}

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
set_global_routing_layer_adjustment M6 $::env(ECO_M6_ADJUSTMENT)
global_route -start_incremental
set ::touched {}

# ----------------------------------------------------------------------------
# Handshake patch
# ----------------------------------------------------------------------------
set inputs {}
foreach port [array names d0_input] {
    if {[lsearch -exact $patch_inputs $port] >= 0} {
        dict set inputs $port [find_net [lindex $d0_input($port) 0]]
    }
}

foreach port [array names d0_loads] {
    if {$port ne "zero" && [lsearch -exact $patch_outputs $port] < 0} {
        utl::error ECO 67 "Pins move to $port, which the patch does not drive."
    }
}
set outputs {}
foreach port $patch_outputs {
    set loads {}
    if {[info exists d0_loads($port)]} {
        foreach pin $d0_loads($port) {
            lassign $pin instance mterm
            set inst [find_inst $instance]
            $inst setDoNotTouch 0
            lappend loads [$inst findITerm $mterm]
        }
    }
    if {[llength $loads] == 0} { utl::error ECO 68 "Patch output $port drives no pin of C0." }
    dict set outputs $port $loads
}

# Spare flops by the D0 registers they hold, 1 where they hold the complement
set registers [dict create \
    register_flush            {u_apb.flush 0} \
    register_flush_owned      {u_apb.flush_owned 1} \
    register_flush_wanted     {u_apb.flush_wanted 0} \
    register_request_stale    {u_apb.request_stale 0} \
    register_flushed          {u_apb.flushed 1} \
    register_deferred         {u_apb.deferred 1} \
    register_sync_flush_1     {u_apb.u_sync_flush.stage1 0} \
    register_sync_flush_2     {u_apb.u_sync_flush.stage2 1} \
    register_sync_flushed_1   {u_apb.u_sync_flushed.stage1 0} \
    register_sync_flushed_2   {u_apb.u_sync_flushed.stage2 1}]

# The flops that feed the service gates take their spares first, by the
# service gates' loads, then the pclk flops by the pclk registers whose
# leaves they join, then the other handshake flops by the acknowledgement
set anchors {}
foreach name {register_flush_wanted register_flush register_request_stale} {
    lappend anchors [list $name {service_block}]
}
foreach name {register_flushed register_deferred register_sync_flush_1 register_sync_flush_2} {
    lappend anchors [list $name {core_reset_apb_in pending_in}]
}
foreach name {register_flush_owned register_sync_flushed_2 register_sync_flushed_1} {
    lappend anchors [list $name {acknowledge_next}]
}

foreach net [patch_apply d0handshake $patch_cells $inputs $outputs {service_block acknowledge_next} $registers {} \
                 $::env(ECO_RECORD) $anchors] {
    dict set touched [$net getName] $net
}
foreach port [dict keys $outputs] {
    foreach iterm [dict get $outputs $port] {
        set inst [$iterm getInst]
        if {[regexp {^spare_\d+_} [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}

# ----------------------------------------------------------------------------
# Pins that join existing nets
# ----------------------------------------------------------------------------
# The service gate's net becomes D0's not-service term once its APB reset
# pin takes service_block, so the read data's hold pins join it directly.
# Loads that keep the core reset go back to the net their buffer reads.
foreach move $d0_moves {
    lassign $move instance mterm net_name
    reconnect [find_inst $instance] $mterm [find_net $net_name]
}

# The read data's former core reset pins go to the tie cell of the nearest
# spare group
set ties {}
foreach inst [$::block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]] && [regexp {^spare_\d+_} [$inst getName]]} {
        lappend ties $inst
    }
}
if {[info exists d0_loads(zero)]} {
    foreach pin $d0_loads(zero) {
        lassign $pin instance mterm
        set inst [find_inst $instance]
        lassign [centre $inst] x y
        set best ""
        foreach tie $ties {
            lassign [centre $tie] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $tie] }
        }
        reconnect $inst $mterm [pin_net [lindex $best 1] L]
    }
}

# ----------------------------------------------------------------------------
# pclk flops: clock leaf and scan chain
# ----------------------------------------------------------------------------
# Spare flops hang on clk leaves only. Each pclk register's flop leaves its
# clk chain, whose next scan input joins the flop's own scan input, takes
# the clock leaf of the nearest pclk flop that drives the scan input of
# another, and enters that chain after it.
set pclk_registers {u_apb.flushed u_apb.deferred u_apb.u_sync_flush.stage1 u_apb.u_sync_flush.stage2}
set spare_of {}
set handle [open $::env(ECO_RECORD)]
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "register"} { dict set spare_of [lindex $line 2] [find_inst [lindex $line 1]] }
}
close $handle

set pclk_flops {}
foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] eq "pclk"} { lappend pclk_flops $inst }
}
utl::info ECO 64 "[llength $pclk_flops] scan flops are clocked by pclk."

# The pins on a flop's QN net that lead to the next scan input, directly or
# through buffers that serve the chain alone
proc leads_to_scan {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} { lappend loads $other }
    }
    return [expr {[llength $loads] == 1 && [leads_to_scan [lindex $loads 0]]}]
}

proc scan_next {inst} {
    set qn [[$inst findITerm QN] getNet]
    set next {}
    if {$qn eq "NULL"} { return $next }
    if {[llength [$qn getBTerms]] > 0} { return [list port] }
    foreach iterm [$qn getITerms] {
        if {[$iterm isInputSignal] && [leads_to_scan $iterm]} { lappend next $iterm }
    }
    return $next
}

set out [open $::env(D0_RECLOCKED) w]
foreach register $pclk_registers {
    set flop [dict get $spare_of $register]
    $flop setDoNotTouch 0
    set scan_in [pin_net $flop SI]
    set scan_out [pin_net $flop QN]

    # Out of its clk chain
    set next [scan_next $flop]
    if {$next eq "port" || [llength $next] != 1} {
        utl::error ECO 65 "[$flop getName] ends its chain or feeds [llength $next] scan inputs."
    }
    set next_pin [lindex $next 0]
    reconnect [$next_pin getInst] [[$next_pin getMTerm] getName] $scan_in

    # Nearest pclk flop inside its chain
    lassign [centre $flop] x y
    set best ""
    foreach other $pclk_flops {
        set after [scan_next $other]
        if {$after eq "port" || [llength $after] != 1} continue
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other [lindex $after 0]] }
    }
    lassign $best distance before after
    set after_inst [$after getInst]
    set old_clock [pin_net $flop CLK]
    set leaf [pin_net $before CLK]

    reconnect $flop CLK $leaf
    reconnect $flop SI [pin_net $before QN]
    reconnect $after_inst [[$after getMTerm] getName] $scan_out
    $flop setDoNotTouch 1
    lappend pclk_flops $flop
    puts $out [format "%-28s %-26s %-22s %-22s %-28s %-28s %8.2f" $register [$flop getName] [$old_clock getName] \
        [$leaf getName] [$before getName] [$after_inst getName] [expr {$distance / $::dbu}]]
}
close $out

# ----------------------------------------------------------------------------
# Routing of the changed nets alone
# ----------------------------------------------------------------------------
set nets {}
foreach net [dict values $touched] {
    if {[$net getName] ne "" && [llength [$net getITerms]] > 0} { lappend nets $net }
}
utl::info ECO 66 "[llength $nets] nets are routed again."
route_nets $nets $::env(ECO_DRC_REPORT)

write_db $::env(ECO_OUTPUT_DB)
