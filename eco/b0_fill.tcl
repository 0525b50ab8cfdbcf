# ============================================================================
# b0_fill.tcl : B0 stage 2, a waiting fill beat takes its banks
# ============================================================================
read_db $::env(ECO_INPUT_DB)
set_thread_count $::env(ECO_THREADS)
source [file join [file dirname [info script]] spare_patch.tcl]
source $::env(ECO_MATCH)
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Patch ports on the block's nets
# ----------------------------------------------------------------------------
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 30 "Net $name is not in the block." }
    return $net
}

# Complement of each credit net: {net NAME} or {inverter NAME}
set inputs {}
foreach index {0 1} {
    set source $complement(credit$index)
    if {[lindex $source 0] ni {net inverter}} {
        utl::error ECO 32 "The credit$index complement $source is not built by the fill patch."
    }
    dict set inputs credit${index}_in [find_net [lindex $source 1]]
}
foreach {port name} {fill_request_in fill_request fill_grant_in fill_grant reset_in reset_n} {
    dict set inputs $port [find_net [lindex $match($name) 0 0]]
}
foreach name {received written} {
    for {set bit 0} {$bit < 2} {incr bit} {
        dict set inputs "${name}_in\[$bit\]" [find_net [lindex $match(${name}\[$bit\]) 0 0]]
    }
}

# Credit loads of the arbiter move to the masked credit
set outputs {}
foreach index {0 1} {
    set loads {}
    foreach entry $match(credit$index) {
        lassign $entry net_name inverted pins
        foreach pin $pins {
            lassign $pin instance mterm
            set iterm [[$::block findInst $instance] findITerm $mterm]
            if {[[$iterm getNet] getName] ne $net_name} { utl::error ECO 31 "$instance/$mterm is not on $net_name." }
            lappend loads $iterm
        }
    }
    dict set outputs credit${index}_out $loads
}

# The counter holds the complement where the credit nets are true
set inverted [expr {![lindex $match(credit0) 0 1]}]
set registers {}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set registers register_fill_wait_count_$bit [list "u_arbiter.fill_wait_count\[$bit\]" $inverted]
}

# ----------------------------------------------------------------------------
# Spares, connections and routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
set_global_routing_layer_adjustment M6 $::env(ECO_M6_ADJUSTMENT)
global_route -start_incremental

set touched [patch_apply fill $patch_cells $inputs $outputs {credit0_out credit1_out} $registers {} $::env(ECO_RECORD)]
utl::info ECO 33 "[llength $touched] nets are routed again."
route_nets $touched $::env(ECO_DRC_REPORT)

write_db $::env(ECO_OUTPUT_DB)
