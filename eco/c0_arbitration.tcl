# ============================================================================
# c0_arbitration.tcl : C0 stage, ARBITRATION bits switch the B0 rules
# ============================================================================
read_db $::env(ECO_INPUT_DB)
set_thread_count $::env(ECO_THREADS)
source [file join [file dirname [info script]] spare_patch.tcl]
source $::env(ECO_MATCH)

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 40 "Net $name is not in the block." }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error ECO 41 "Instance $name is not in the block." }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error ECO 42 "[$inst getName]/$pin is not connected." }
    return $net
}

# B0 patch cells by their patch names, from the B0 stage records
set b0_cells {}
set b0_stage_of {}
foreach record [split $::env(B0_RECORDS)] {
    set handle [open $record]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] < 3 || [lindex $line 0] eq "register"} continue
        dict set b0_cells [lindex $line 2] [find_inst [lindex $line 1]]
        dict set b0_stage_of [lindex $line 1] [lindex $line 0]
    }
    close $handle
}

proc b0_cell {name} {
    if {![dict exists $::b0_cells $name]} { utl::error ECO 43 "B0 patch cell $name is not in the B0 records." }
    return [dict get $::b0_cells $name]
}

# Patch nets are named after the stage by patch_apply, with a B0 prefix
proc rename_patch_nets {stage} {
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[string match "b0_${stage}_*" $name]} { $net rename [string range $name 3 end] }
    }
}

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
set_global_routing_layer_adjustment M6 $::env(ECO_M6_ADJUSTMENT)
global_route -start_incremental
set ::touched {}

# ----------------------------------------------------------------------------
# occupancy_rule in the winner gates
# ----------------------------------------------------------------------------
# B0 drew the comparator and winners for a true age complement: equal from
# a NOR2, the grant winner an AOI22 and the event winner an OAI22. The
# winner gates take their spares first, on a bit net that the register
# part drives afterwards from a flop chosen beside them.
source $::env(C0_PATCH_DIR)/conflict_cells.tcl

set same  [b0_cell compare_high.timed_same]
set less2 [b0_cell compare_high.timed_less2]
set grant [b0_cell winner_low.timed_first]
set event [b0_cell winner_low.timed_first_event]
foreach {inst master} [list $same NOR2x1 $grant AOI22x1 $event OAI22x1] {
    if {![string match $master* [[$inst getMaster] getName]]} {
        utl::error ECO 44 "[$inst getName] is not the $master that the C0 conflict part expects."
    }
}

set less [pin_net $less2 Y]
set equal [pin_net $same Y]
set older [pin_net $grant B2]
set less_far [pin_net $grant A1]
set first_event [pin_net $event Y]
foreach {inst pin net} [list $event A1 $less $event A2 $equal $event B1 $less $event B2 $older \
                            $grant A2 $less_far $grant B1 $equal] {
    if {[pin_net $inst $pin] ne $net} { utl::error ECO 45 "[$inst getName]/$pin is not on [$net getName]." }
}

set rule_pending [odb::dbNet_create $::block c0_rule_pending]
set equal_or_off [odb::dbNet_create $::block c0conflict_equal_or_off]
set differ0 [pin_net $same A]
set differ12 [pin_net $same B]
set inputs [dict create less $less older $older rule $rule_pending equal_or_off $equal_or_off]
set event_loads {}
foreach iterm [$first_event getITerms] {
    if {[$iterm isInputSignal]} { lappend event_loads $iterm }
}
set outputs [dict create first_event $event_loads rule_timed {}]
set anchors [list [list timed_first_event {less older} first_event] \
                 [list timed_rule_buffer {less older} first_event]]

foreach net [patch_apply c0conflict $patch_cells $inputs $outputs {first_event} {} {} $::env(ECO_RECORD) $anchors] {
    dict set touched [$net getName] $net
}
rename_patch_nets c0conflict
set rule_timed [find_net c0conflict_rule_timed]

# B0's spares are held don't-touch, which also stops a pin from moving
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$old getName] $old
    dict set ::touched [$net getName] $net
    utl::info ECO 46 "[iterm_name $iterm] moves from [$old getName] to [$net getName]."
}

# B0's event winner becomes "equal or rule off", and the grant winner
# takes the bit where B0 gave it the comparison twice
set out [open $::env(C0_RETIRED) w]
foreach inst [list $event $grant] { $inst setDoNotTouch 0 }
foreach {pin net} [list A1 $differ0 A2 $differ12 B1 $rule_timed B2 $rule_timed] {
    reconnect $event $pin $net
}
set iterm [$event findITerm Y]
$iterm disconnect
if {[llength [$first_event getITerms]] > 0} { utl::error ECO 47 "[$first_event getName] still has loads." }
dict unset touched [$first_event getName]
odb::dbNet_destroy $first_event
$iterm connect $equal_or_off
reconnect $grant A2 $rule_timed
reconnect $grant B1 $equal_or_off
foreach inst [list $event $grant] { $inst setDoNotTouch 1 }
lassign [centre $event] x y
puts $out [format "%-8s %-28s %-34s %8.2f %8.2f" rewired [$event getName] equal_or_off \
    [expr {$x / $::dbu}] [expr {$y / $::dbu}]]

# B0's equality gate drives nothing now: back to its tie
regexp {^spare_(\d+)_} [$same getName] -> group
set tie [find_net spare_${group}_tie]
$same setDoNotTouch 0
foreach iterm [$same getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            utl::error ECO 47 "[$net getName] still has loads."
        }
        $iterm disconnect
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    } elseif {[$iterm isInputSignal]} {
        reconnect $same [[$iterm getMTerm] getName] $tie
    }
}
$same setDoNotTouch 1
lassign [centre $same] x y
puts $out [format "%-8s %-28s %-34s %8.2f %8.2f" retired [$same getName] compare_high.timed_same \
    [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
utl::info ECO 48 "[$same getName] returns to the spares of group $group."
close $out

# ----------------------------------------------------------------------------
# Register, decode and read data
# ----------------------------------------------------------------------------
source $::env(C0_PATCH_DIR)/register_cells.tcl

set inputs {}
foreach port [array names c0_input] {
    dict set inputs $port [find_net [lindex $c0_input($port) 0]]
}
set outputs {}
foreach port [array names c0_loads] {
    set loads {}
    foreach pin $c0_loads($port) {
        lassign $pin instance mterm
        lappend loads [[find_inst $instance] findITerm $mterm]
    }
    dict set outputs $port $loads
}

# Bit 0's flop sits by the winners' buffer, which its QN drives
set rule_loads [$rule_pending getITerms]
dict set outputs "rule\[0\]" $rule_loads
dict set outputs "rule\[1\]" {}
set registers [dict create register_arbitration_0 {u_apb.arbitration[0] 1} \
                           register_arbitration_1 {u_apb.arbitration[1] 0}]
set anchors [list [list register_arbitration_0 "rule\[0\]"]]

foreach iterm $rule_loads { [$iterm getInst] setDoNotTouch 0 }
foreach net [patch_apply c0register $patch_cells $inputs $outputs {} $registers {} $::env(ECO_RECORD) $anchors] {
    dict set touched [$net getName] $net
}
foreach iterm $rule_loads { [$iterm getInst] setDoNotTouch 1 }
dict unset touched c0_rule_pending
odb::dbNet_destroy $rule_pending
rename_patch_nets c0register
set rule1 [find_net c0register_rule_1]

# ----------------------------------------------------------------------------
# fill_priority at the wait count's clear
# ----------------------------------------------------------------------------
source $::env(C0_PATCH_DIR)/fill_cells.tcl

set reset [find_net [lindex $c0_input(reset_in) 0]]
set count_loads {}
foreach iterm [$reset getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $b0_stage_of $name] && [dict get $b0_stage_of $name] eq "fill"} {
        lappend count_loads $iterm
    }
}
if {[llength $count_loads] == 0} { utl::error ECO 49 "No B0 fill gate takes the core reset." }

set inputs [dict create reset_in $reset rule_in $rule1]
set outputs [dict create reset_out $count_loads]
foreach iterm $count_loads { [$iterm getInst] setDoNotTouch 0 }
foreach net [patch_apply c0fill $patch_cells $inputs $outputs {} {} {} $::env(ECO_RECORD)] {
    dict set touched [$net getName] $net
}
foreach iterm $count_loads { [$iterm getInst] setDoNotTouch 1 }
rename_patch_nets c0fill

# ----------------------------------------------------------------------------
# Routing of the changed nets alone
# ----------------------------------------------------------------------------
set nets {}
foreach net [dict values $touched] {
    if {[$net getName] ne "" && [llength [$net getITerms]] > 0} { lappend nets $net }
}
utl::info ECO 50 "[llength $nets] nets are routed again."
route_nets $nets $::env(ECO_DRC_REPORT)

write_db $::env(ECO_OUTPUT_DB)
